# Gate-level simulation of the final netlists of both levels: scan shift through
# every chain, and MBIST started and read through the TAP

include tools/gatesim.mk

GATESIM_DIR := build/gatesim$(GRADE_SUFFIX)
GATESIM_SEED ?= 1
GATE_NETLISTS := $(BANK)/6_final.v $(SHIP)/6_final.v

# Cell models
# The kit models the RVT cells only. The netlists also use the LVT (_L) and SLVT
# (_SL) cells, which have the same functions, so renamed copies are made in the
# build folder.
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
GATE_MODELS := $(CELL_MODELS) $(GATESIM_DIR)/cells_L.v $(GATESIM_DIR)/cells_SL.v $(MACRO_MODELS)

$(GATESIM_DIR)/cells_%.v: $(CELL_MODELS)
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@

# $(call gatesim_run,bench,sources,log,arguments) runs a bench and ends its log
# with the simulator's exit status
define gatesim_run
	@mkdir -p $(dir $(3))
	@printf '%s\n' $(2) > $(basename $(3)).f
	@start=$$(date +%s); \
	  $(call SIM_RUN,$(1),$(basename $(3)).f,$(GATESIM_SEED)) $(GATESIM_OPTIONS) $(4) > $(3) 2>&1 < /dev/null; \
	  status=$$?; \
	  echo "EXIT $$status" >> $(3); \
	  echo "$(notdir $(basename $(3))): exit $$status in $$(( $$(date +%s) - start )) s, $$(tail -n 2 $(3) | head -n 1)"
endef

# $(call gatesim_verdict,log,result): a run passes when the simulator exits 0 and
# the bench ends with BENCH PASS, and its figures become the result
define gatesim_verdict
	@if [ "$$(tail -n 2 $(1) | tr '\n' ' ')" = "BENCH PASS EXIT 0 " ] && ! grep -q "BENCH ERROR" $(1); then \
	  grep -h '^\(CHAIN\|FIGURE\|IDCODE\|MBIST_STATUS\)' $(1) > $(2); \
	else \
	  grep -h "BENCH ERROR" $(1) | head -20; echo "$(1): FAIL"; exit 1; \
	fi
endef

# Scan shift
# Every chain's length and inversion come from the stitcher's reports of both
# levels, which must agree with each other.
$(GATESIM_DIR)/chains.txt: $(SHIP)/reports/scan_chains.rpt $(BANK)/reports/scan_chains.rpt scripts/scan_chain_table.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chain_table.py --top $(SHIP)/reports/scan_chains.rpt \
	  --bank $(BANK)/reports/scan_chains.rpt $@

SCAN_BENCH := tb/gate/vlsu_scan_tb.sv
SCAN_SOURCES := $(GATE_MODELS) $(GATE_NETLISTS) $(SCAN_BENCH)

$(eval $(call content_stamp,$(GATESIM_DIR)/scan.txt,$(SCAN_SOURCES) $(GATESIM_DIR)/chains.txt tools/tools.mk tools/gatesim.mk mk/gatesim.mk))
$(GATESIM_DIR)/scan.txt: $(GATESIM_DIR)/scan.txt.sum
	$(call gatesim_run,vlsu_scan_tb,$(SCAN_SOURCES),$(GATESIM_DIR)/scan.log,+chains=$(GATESIM_DIR)/chains.txt)
	$(call gatesim_verdict,$(GATESIM_DIR)/scan.log,$@)

# MBIST
# A clean run, then a run with a fault planted in one macro of one bank, which
# must flag exactly that bank.
MBIST_BENCH := tb/gate/vlsu_mbist_tb.sv
MBIST_SOURCES := $(GATE_MODELS) $(GATE_NETLISTS) $(MBIST_BENCH)

$(eval $(call content_stamp,$(GATESIM_DIR)/mbist.txt,$(MBIST_SOURCES) tools/tools.mk tools/gatesim.mk mk/gatesim.mk))
$(GATESIM_DIR)/mbist.txt: $(GATESIM_DIR)/mbist.txt.sum
	$(call gatesim_run,vlsu_mbist_tb,$(MBIST_SOURCES),$(GATESIM_DIR)/mbist.log,)
	$(call gatesim_verdict,$(GATESIM_DIR)/mbist.log,$@)

.PHONY: gatesim gatesim-scan gatesim-mbist
gatesim-scan: $(GATESIM_DIR)/scan.txt
	@cat $<
gatesim-mbist: $(GATESIM_DIR)/mbist.txt
	@cat $<
gatesim: gatesim-scan gatesim-mbist

# Failing cases
# Each bench must fail on a bad input, and for the planted reason: the top's
# netlist with the scan inputs of the flops at position 100 of chains 0 and 1
# swapped, chain 5 described one flop longer than it is, and a stuck write data
# bit in macro 2 of bank 5.
FAULT_DIR := $(GATESIM_DIR)/faults

# $(call gatesim_fault,log,pattern): the run must exit non-zero with a bench
# error that matches the pattern
define gatesim_fault
	@if [ "$$(tail -n 1 $(1))" != "EXIT 0" ] && grep -Eq "BENCH ERROR.*$(2)" $(1); then \
	  echo "fails as it must: $$(grep -Eh "BENCH ERROR.*$(2)" $(1) | head -n 1)"; \
	else \
	  echo "$(1) does not fail with $(2)"; exit 1; \
	fi
endef

$(FAULT_DIR)/vlsu_swapped.v: $(SHIP)/6_final.v $(SHIP)/reports/scan_chains.rpt scripts/swap_scan_inputs.py
	@mkdir -p $(dir $@)
	python3 scripts/swap_scan_inputs.py --report $(SHIP)/reports/scan_chains.rpt --chains 0 1 --position 100 $< $@

$(FAULT_DIR)/chains_long.txt: $(GATESIM_DIR)/chains.txt
	@mkdir -p $(dir $@)
	awk '$$1 == 5 { $$2++; $$3++; $$4++ } { print }' $< > $@

.PHONY: gatesim-faults gatesim-scan-swapped gatesim-scan-long gatesim-mbist-stuck
gatesim-scan-swapped: $(GATE_MODELS) $(BANK)/6_final.v $(FAULT_DIR)/vlsu_swapped.v $(GATESIM_DIR)/chains.txt
	$(call gatesim_run,vlsu_scan_tb,$(GATE_MODELS) $(BANK)/6_final.v $(FAULT_DIR)/vlsu_swapped.v $(SCAN_BENCH),$(FAULT_DIR)/scan_swapped.log,+chains=$(GATESIM_DIR)/chains.txt)
	$(call gatesim_fault,$(FAULT_DIR)/scan_swapped.log,chain 0 top share: no delay fits)
	$(call gatesim_fault,$(FAULT_DIR)/scan_swapped.log,chain 1 top share: no delay fits)

gatesim-scan-long: $(SCAN_SOURCES) $(FAULT_DIR)/chains_long.txt
	$(call gatesim_run,vlsu_scan_tb,$(SCAN_SOURCES),$(FAULT_DIR)/scan_long.log,+chains=$(FAULT_DIR)/chains_long.txt)
	$(call gatesim_fault,$(FAULT_DIR)/scan_long.log,chain 5 whole: [0-9]+ flops)

gatesim-mbist-stuck: $(MBIST_SOURCES)
	$(call gatesim_run,vlsu_mbist_tb,$(MBIST_SOURCES),$(FAULT_DIR)/mbist_stuck.log,$(call GATESIM_DEFINE,MBIST_STUCK_BIT))
	$(call gatesim_fault,$(FAULT_DIR)/mbist_stuck.log,MBIST_STATUS reads 203)

gatesim-faults: gatesim-scan-swapped gatesim-scan-long gatesim-mbist-stuck
