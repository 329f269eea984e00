# Synthesis at the slow corner, one run a level

SYNTH_COMMON := tools/synth.tcl tools/tools.mk mk/kit.mk mk/synth.mk

# $(call synthesize,level,sources,black boxes,libraries,sdc,resets)
define synthesize
	@mkdir -p build/$(1)/synth build/$(1)/logs
	@echo "synthesis of $(1), log in build/$(1)/logs/synth.log"
	@TOP=$(1) NETLIST=$@ REPORT_DIR=build/$(1)/synth SOURCES="$(2)" BLACKBOXES="$(3)" \
	  LIBS="$(4)" SDC=$(5) RESETS="$(6)" THREADS=$(THREADS) \
	  $(SYNTH_RUN) > build/$(1)/logs/synth.log 2>&1 || { tail -40 build/$(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" build/$(1)/logs/synth.log || true
	@cat build/$(1)/synth/vt.txt
endef

# Bank partition, with its four macros
BANK_NETLIST := build/vlsu_bank/synth/vlsu_bank.v
BANK_SYNTH_INPUTS := $(SYNTH_COMMON) $(BANK_RTL_FILES) $(FLOW_SDC_vlsu_bank) constraints/vlsu_bank_common.sdc
$(eval $(call content_stamp,$(BANK_NETLIST),$(BANK_SYNTH_INPUTS)))
$(BANK_NETLIST): $(BANK_NETLIST).sum
	$(call synthesize,vlsu_bank,$(BANK_RTL_FILES),,$(SLOW_LIBS),$(FLOW_SDC_vlsu_bank),rst_n)

# Top, with the banks as black boxes that the bank's slow view times. The view is a
# prerequisite: taken only where it happened to exist, it gave a clean build another
# netlist (41,766 cells) than a build over a laid-out bank (42,350).
TOP_NETLIST := build/vlsu/synth/vlsu.v
BANK_VIEW_SLOW := build/vlsu_bank/abstract/vlsu_bank_slow.lib
TOP_SYNTH_LIBS := $(SLOW_CELL_LIBS) $(BANK_VIEW_SLOW)
TOP_SYNTH_INPUTS := $(SYNTH_COMMON) $(RTL_FILES) $(FLOW_SDC_vlsu) constraints/vlsu_common.sdc $(BANK_VIEW_SLOW)
$(eval $(call content_stamp,$(TOP_NETLIST),$(TOP_SYNTH_INPUTS)))
$(TOP_NETLIST): $(TOP_NETLIST).sum
	$(call synthesize,vlsu,$(RTL_FILES),vlsu_bank,$(TOP_SYNTH_LIBS),$(FLOW_SDC_vlsu),rst_n trst_n)

.PHONY: synth synth-bank synth-top
synth-bank: $(BANK_NETLIST)
synth-top: $(TOP_NETLIST)
synth: synth-bank synth-top
