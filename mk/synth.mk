# Synthesis at the slow corner, one run a level

SYNTH_COMMON := tools/synth.tcl tools/tools.mk mk/kit.mk mk/synth.mk

# $(call synthesize,level,design,sources,black boxes,libraries,sdc,resets)
define synthesize
	@mkdir -p build/$(1)/synth build/$(1)/logs
	@echo "synthesis of $(1), log in build/$(1)/logs/synth.log"
	@TOP=$(2) NETLIST=$@ REPORT_DIR=build/$(1)/synth SOURCES="$(3)" BLACKBOXES="$(4)" \
	  LIBS="$(5)" SDC=$(6) RESETS="$(7)" THREADS=$(THREADS) \
	  $(SYNTH_RUN) > build/$(1)/logs/synth.log 2>&1 || { tail -40 build/$(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" build/$(1)/logs/synth.log || true
	@cat build/$(1)/synth/vt.txt
endef

# Bank partition, with its four macros
BANK_NETLIST := $(BANK)/synth/vlsu_bank.v
BANK_SYNTH_INPUTS := $(SYNTH_COMMON) $(GRADE_SRC)/bank_rtl.txt \
  $(call synth_constraints,$(BANK_LEVEL))
$(eval $(call content_stamp,$(BANK_NETLIST),$(BANK_SYNTH_INPUTS)))
$(BANK_NETLIST): $(BANK_NETLIST).sum
	$(call synthesize,$(BANK_LEVEL),vlsu_bank,$(GRADE_BANK_RTL_FILES),,$(SLOW_LIBS),$(call synth_sdc,$(BANK_LEVEL)),rst_n)

# Top, with the banks as black boxes that the bank's slow view times. The view is a
# prerequisite: taken only where it happened to exist, it gave a clean build another
# netlist (41,766 cells) than a build over a laid-out bank (42,350).
TOP_NETLIST := $(TOP)/synth/vlsu.v
BANK_VIEW_SLOW := $(BANK)/abstract/vlsu_bank_slow.lib
TOP_SYNTH_LIBS := $(SLOW_CELL_LIBS) $(BANK_VIEW_SLOW)
TOP_SYNTH_INPUTS := $(SYNTH_COMMON) $(GRADE_RTL_STAMP) \
  $(call synth_constraints,$(TOP_LEVEL)) $(BANK_VIEW_SLOW)
$(eval $(call content_stamp,$(TOP_NETLIST),$(TOP_SYNTH_INPUTS)))
$(TOP_NETLIST): $(TOP_NETLIST).sum
	$(call synthesize,$(TOP_LEVEL),vlsu,$(GRADE_RTL_FILES),vlsu_bank,$(TOP_SYNTH_LIBS),$(call synth_sdc,$(TOP_LEVEL)),rst_n trst_n)

.PHONY: synth synth-bank synth-top
synth-bank: $(BANK_NETLIST)
synth-top: $(TOP_NETLIST)
synth: synth-bank synth-top
