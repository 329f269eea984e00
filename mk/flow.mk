# Physical flow: one script a stage, each reading the previous stage's database

# Files that a stage's script sources or runs, beyond its own and the level's settings
FLOW_SOURCES_floorplan := flow/scan_swap.tcl
FLOW_SOURCES_place := flow/scan_stitch.tcl flow/spares.tcl flow/picture.tcl
FLOW_SOURCES_finish := flow/gds_merge.py
FLOW_SOURCES_cts := flow/hold.tcl
FLOW_SOURCES_route := flow/hold.tcl
FLOW_SOURCES_eco := flow/hold.tcl

flow_inputs = flow/$(2).tcl flow/setup.tcl $(PNR_HOOK) $(call level_settings,$(1)) $(FLOW_SOURCES_$(2)) \
  $(call level_constraints,$(1))

# $(call flow_stage,level,stage,outputs,previous results)
define flow_stage
$$(eval $$(call content_stamp,build/$(1)/$(firstword $(3)),$$(call flow_inputs,$(1),$(2)) $(4)))
$(addprefix build/$(1)/,$(3)) &: build/$(1)/$(firstword $(3)).sum
	@mkdir -p build/$(1)/logs
	@echo "$(2) of $(1), log in build/$(1)/logs/$(2).log"
	@LEVEL=$(1) DESIGN=$(DESIGN_$(1)) BUILD_DIR=build/$(1) NETLIST=build/$(1)/synth/$(DESIGN_$(1)).v \
	  SDC=$(FLOW_SDC_$(1)) VIEW_SDC=$(VIEW_SDC_$(1)) ROUTE_RESULT=$(ROUTE_RESULT_$(1)) FLOW_HOOK=$(PNR_HOOK) \
	  THREADS=$(THREADS) $(PNR_RUN) flow/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 || { tail -40 build/$(1)/logs/$(2).log; exit 1; }
endef

# Bank partition
BANK_VIEWS := abstract/vlsu_bank.lef abstract/vlsu_bank_slow.lib abstract/vlsu_bank_typical.lib abstract/vlsu_bank_fast.lib
$(eval $(call flow_stage,$(BANK_LEVEL),floorplan,1_floorplan.odb,$(BANK_NETLIST)))
$(eval $(call flow_stage,$(BANK_LEVEL),pdn,2_pdn.odb,$(BANK)/1_floorplan.odb))
$(eval $(call flow_stage,$(BANK_LEVEL),place,3_place.odb 3_place.def reports/scan_chains.rpt,$(BANK)/2_pdn.odb))
$(eval $(call flow_stage,$(BANK_LEVEL),cts,4_cts.odb,$(BANK)/3_place.odb))
$(eval $(call flow_stage,$(BANK_LEVEL),route,5_route.odb,$(BANK)/4_cts.odb))
$(eval $(call flow_stage,$(BANK_LEVEL),finish,6_final.odb 6_final.def 6_final.gds 6_final.spef,$(BANK)/5_route.odb))
$(eval $(call flow_stage,$(BANK_LEVEL),abstract,$(BANK_VIEWS),$(BANK)/6_final.odb $(VIEW_SDC_$(BANK_LEVEL))))

# Top, which places the banks by their views, threads its chains through the banks'
# segments and merges their GDS
$(eval $(call flow_stage,$(TOP_LEVEL),floorplan,1_floorplan.odb,$(TOP_NETLIST) $(addprefix $(BANK)/,$(BANK_VIEWS))))
$(eval $(call flow_stage,$(TOP_LEVEL),pdn,2_pdn.odb power_sources.toml,$(TOP)/1_floorplan.odb))
$(eval $(call flow_stage,$(TOP_LEVEL),place,3_place.odb 3_place.def reports/scan_chains.rpt,$(TOP)/2_pdn.odb $(BANK)/reports/scan_chains.rpt))
$(eval $(call flow_stage,$(TOP_LEVEL),cts,4_cts.odb,$(TOP)/3_place.odb))
$(eval $(call flow_stage,$(TOP_LEVEL),route,5_route.odb,$(TOP)/4_cts.odb))
# The top's last setup misses are mended by a timing ECO on the routed database, which
# finishing then reads
ROUTE_RESULT_$(TOP_LEVEL) := 5_route_eco
$(eval $(call flow_stage,$(TOP_LEVEL),eco,5_route_eco.odb,$(TOP)/5_route.odb))
$(eval $(call flow_stage,$(TOP_LEVEL),finish,6_final.odb 6_final.def 6_final.gds 6_final.spef,$(TOP)/5_route_eco.odb $(BANK)/6_final.gds))
TOP_VIEWS := abstract/vlsu.lef abstract/vlsu_slow.lib abstract/vlsu_typical.lib abstract/vlsu_fast.lib
$(eval $(call flow_stage,$(TOP_LEVEL),abstract,$(TOP_VIEWS),$(TOP)/6_final.odb $(VIEW_SDC_$(TOP_LEVEL))))

# Final netlists
$(eval $(call flow_stage,$(BANK_LEVEL),netlist,6_final.v,$(BANK)/6_final.odb))
$(eval $(call flow_stage,$(TOP_LEVEL),netlist,6_final.v,$(TOP)/6_final.odb))

STAGES := floorplan pdn place cts route finish
.PHONY: $(addsuffix -bank,$(STAGES) abstract) $(addsuffix -top,$(STAGES) eco)
floorplan-bank: $(BANK)/1_floorplan.odb
pdn-bank: $(BANK)/2_pdn.odb
place-bank: $(BANK)/3_place.def
cts-bank: $(BANK)/4_cts.odb
route-bank: $(BANK)/5_route.odb
finish-bank: $(BANK)/6_final.gds
abstract-bank: $(addprefix $(BANK)/,$(BANK_VIEWS))
floorplan-top: $(TOP)/1_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.def
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_route_eco.odb
finish-top: $(TOP)/6_final.gds

# Floorplan and scan targets of the placed levels, and the bank's spare cells. The bank's
# cases show that each rule can miss.
.PHONY: check-floorplan-bank check-floorplan-top
check-floorplan-bank: $(BANK)/3_place.def
	python3 scripts/check_floorplan.py $(call settings_options,$(BANK_LEVEL),--settings) $(BANK)/3_place.def
	python3 scripts/check_floorplan.py --cases tests/cases/floorplan

check-floorplan-top: $(TOP)/3_place.def $(TOP)/power_sources.toml $(BANK)/reports/scan_chains.rpt
	python3 scripts/check_top_floorplan.py $(call settings_options,$(TOP_LEVEL),--settings) \
	  --lef $(BANK)/abstract/vlsu_bank.lef --sources $(TOP)/power_sources.toml \
	  --bank-chains $(BANK)/reports/scan_chains.rpt $(TOP)/3_place.def

# Overflow of the top's first global route, summed by region and drawn on the floorplan
CONGESTION_MAP := build/congestion$(GRADE_SUFFIX)
.PHONY: congestion-map
congestion-map: $(TOP)/5_route.odb $(TOP)/3_place.def scripts/congestion_map.py
	@mkdir -p $(CONGESTION_MAP)
	python3 scripts/congestion_map.py --def $(TOP)/3_place.def --lef $(BANK)/abstract/vlsu_bank.lef \
	  --label "$(TOP_LEVEL), first global route" --output $(CONGESTION_MAP)/map.svg \
	  $(TOP)/reports/5_route_congestion.rpt > $(CONGESTION_MAP)/summary.txt
	cat $(CONGESTION_MAP)/summary.txt
