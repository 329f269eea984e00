# Hand-off views for core integration: GDS, LEF, Liberty for each corner, netlist,
# parasitics, one self-contained SDC for each mode and the scan chain reports, for the
# bank and for the top that ships

HANDOFF := build/handoff
SHIP_VIEWS := $(addprefix $(SHIP)/,abstract/vlsu.lef abstract/vlsu_slow.lib abstract/vlsu_typical.lib \
  abstract/vlsu_fast.lib)
HANDOFF_FILES := $(BANK)/6_final.gds $(BANK)/6_final.v $(BANK)/6_final.odb $(addprefix $(BANK)/,$(BANK_VIEWS)) \
  $(SHIP)/6_final.gds $(SHIP)/6_final.v $(SHIP)/6_final.odb $(SHIP_VIEWS) \
  $(SHIP)/reports/scan_chains.rpt $(BANK)/reports/scan_chains.rpt \
  flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl scripts/handoff_sdc_check.py
# The views' stage extracts each corner's parasitics in its own session, beside its
# Liberty view. The kit's extraction rules have one process corner, so the three files
# hold the same wires.
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_CHECK := build/handoff_sdc_check

# $(call handoff_sdc,level,layout folder): each mode's constraints read on the final
# database and written out with every object named
handoff_sdc = LEVEL=$(1) BUILD_DIR=$(2) FINAL_ODB=$(2)/6_final.odb HANDOFF_SDC_DIR=$(HANDOFF)/$(1) \
  HANDOFF_SPEF=$(2)/6_final_CORNER.spef SDC=$(FLOW_SDC_$(1)) FLOW_HOOK=$(PNR_HOOK) THREADS=$(THREADS) \
  $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/sdc_$(1).log; exit 1; }

# $(call handoff_sdc_check,level[,options]): each file alone in a timer session with the
# hand-off netlist, Liberty and parasitics, against the repository's own constraints
handoff_sdc_check = PNR_RUN="$(PNR_RUN)" python3 scripts/handoff_sdc_check.py --level $(1) \
  --handoff $(HANDOFF)/$(1) --libs-slow "$(SLOW_CELL_LIBS)" --libs-fast "$(FAST_CELL_LIBS)" \
  --out $(HANDOFF_CHECK) $(2)

.PHONY: handoff handoff-sdc-check handoff-sdc-selftest
handoff: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/vlsu_bank $(HANDOFF)/vlsu $(HANDOFF)/logs
	cp $(BANK)/6_final.gds $(HANDOFF)/vlsu_bank/vlsu_bank.gds
	cp $(BANK)/6_final.v $(HANDOFF)/vlsu_bank/vlsu_bank.v
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(BANK)/6_final_$${pair%%:*}.spef $(HANDOFF)/vlsu_bank/vlsu_bank_$${pair##*:}.spef; done
	cp $(addprefix $(BANK)/,$(BANK_VIEWS)) $(HANDOFF)/vlsu_bank/
	cp $(SHIP)/6_final.gds $(HANDOFF)/vlsu/vlsu.gds
	cp $(SHIP)/6_final.v $(HANDOFF)/vlsu/vlsu.v
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(SHIP)/6_final_$${pair%%:*}.spef $(HANDOFF)/vlsu/vlsu_$${pair##*:}.spef; done
	cp $(SHIP_VIEWS) $(HANDOFF)/vlsu/
	@echo "constraints of each mode, resolved on the final databases"
	@$(call handoff_sdc,vlsu_bank,$(BANK))
	@$(call handoff_sdc,vlsu,$(SHIP))
	cp doc/scan.rst doc/interface.rst $(HANDOFF)/vlsu/
	cp $(SHIP)/reports/scan_chains.rpt $(HANDOFF)/vlsu/vlsu_scan_chains.rpt
	cp $(BANK)/reports/scan_chains.rpt $(HANDOFF)/vlsu_bank/vlsu_bank_scan_chains.rpt
	$(MAKE) --no-print-directory handoff-sdc-check handoff-sdc-selftest
	@echo "hand-off views in $(HANDOFF)"

handoff-sdc-check:
	$(call handoff_sdc_check,vlsu_bank)
	$(call handoff_sdc_check,vlsu)

# Each case makes a bad hand-off file from a good one, and the check must fail on it.
HANDOFF_SDC_CASES := $(sort $(wildcard tests/cases/handoff_sdc/*.toml))
handoff-sdc-selftest:
	@for case in $(HANDOFF_SDC_CASES); do \
	  level=$$(sed -n 's/^level = "\(.*\)"/\1/p' $$case); \
	  $(call handoff_sdc_check,$$level,--case $$case) || exit 1; done
