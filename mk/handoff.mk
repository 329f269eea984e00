# Hand-off views for core integration: GDS, LEF, Liberty for each corner, netlist,
# parasitics, one self-contained SDC for each mode and corner, the scan chain reports and,
# in the 1066 MHz grade, the spare cell lists, for the bank and for the top that ships

# Each grade's views have a folder of their own.
HANDOFF := build/handoff/$(GRADE)
SHIP_VIEWS := $(addprefix $(SHIP)/,abstract/vlsu.lef abstract/vlsu_slow.lib abstract/vlsu_typical.lib \
  abstract/vlsu_fast.lib)
HANDOFF_FILES := $(BANK)/6_final.gds $(BANK)/6_final.v $(BANK)/6_final.odb $(addprefix $(BANK)/,$(BANK_VIEWS)) \
  $(SHIP)/6_final.gds $(SHIP)/6_final.v $(SHIP)/6_final.odb $(SHIP_VIEWS) \
  $(SHIP)/reports/scan_chains.rpt $(BANK)/reports/scan_chains.rpt \
  flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl scripts/handoff_sdc_check.py scripts/spare_list.py
# The views' stage extracts each corner's parasitics in its own session, beside its
# Liberty view. The kit's extraction rules have one process corner, so the three files
# hold the same wires.
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_CHECK := build/handoff_sdc_check$(GRADE_SUFFIX)

# The 1066 MHz grade's levels carry spare cells, whose list goes with each level's views.
HANDOFF_SPARES := $(if $(filter 1066,$(GRADE)),1)

# $(call handoff_sdc,level,layout folder,sign-off configuration,output folder): each
# mode's constraints read on the final database at each corner alone and written out with
# every object named; the log goes beside the output folder
handoff_sdc = LEVEL=$(1) DESIGN=$(DESIGN_$(1)) BUILD_DIR=$(2) FINAL_ODB=$(2)/6_final.odb SIGNOFF_CONFIG=$(3) \
  HANDOFF_SDC_DIR=$(4) HANDOFF_SPEF=$(2)/6_final_CORNER.spef SDC=$(FLOW_SDC_$(1)) FLOW_HOOK=$(PNR_HOOK) \
  THREADS=$(THREADS) $(PNR_RUN) flow/handoff_sdc.tcl > $(dir $(4))logs/sdc_$(1).log 2>&1 \
  || { tail -20 $(dir $(4))logs/sdc_$(1).log; exit 1; }

# $(call handoff_sdc_check,level,hand-off folder,sign-off configuration,report folder[,options]):
# each file alone in a timer session with the hand-off netlist, Liberty and parasitics of
# its corner, against the repository's own constraints
handoff_sdc_check = PNR_RUN="$(PNR_RUN)" DESIGN=$(DESIGN_$(1)) SIGNOFF_CONFIG=$(3) \
  python3 scripts/handoff_sdc_check.py --level $(1) --handoff $(2) --out $(4) $(5)

.PHONY: handoff handoff-grade handoff-sdc-check handoff-sdc-selftest
handoff:
	@for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade handoff-grade || exit 1; done

handoff-grade: $(HANDOFF_FILES)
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
	@$(call handoff_sdc,$(BANK_LEVEL),$(BANK),$(SIGNOFF_BANK),$(HANDOFF)/vlsu_bank)
	@$(call handoff_sdc,$(TOP_LEVEL),$(SHIP),$(SHIP_CONFIG),$(HANDOFF)/vlsu)
	cp doc/scan.rst doc/interface.rst $(HANDOFF)/vlsu/
	cp $(SHIP)/reports/scan_chains.rpt $(HANDOFF)/vlsu/vlsu_scan_chains.rpt
	cp $(BANK)/reports/scan_chains.rpt $(HANDOFF)/vlsu_bank/vlsu_bank_scan_chains.rpt
	$(if $(HANDOFF_SPARES),PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_list.py $(BANK)/6_final.def --out $(HANDOFF)/vlsu_bank/vlsu_bank_spares.tsv)
	$(if $(HANDOFF_SPARES),PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_list.py $(SHIP)/6_final.def --lef $(BANK)/abstract/vlsu_bank.lef \
	  --out $(HANDOFF)/vlsu/vlsu_spares.tsv)
	$(MAKE) --no-print-directory handoff-sdc-check handoff-sdc-selftest
	@echo "hand-off views in $(HANDOFF)"

handoff-sdc-check:
	$(call handoff_sdc_check,$(BANK_LEVEL),$(HANDOFF)/vlsu_bank,$(SIGNOFF_BANK),$(HANDOFF_CHECK))
	$(call handoff_sdc_check,$(TOP_LEVEL),$(HANDOFF)/vlsu,$(SHIP_CONFIG),$(HANDOFF_CHECK))

# Each case makes a bad hand-off file from a good one, and the check must fail on it. A
# case names its design, which each grade's level of that design stands for.
HANDOFF_SDC_CASES := $(sort $(wildcard tests/cases/handoff_sdc/*.toml))
handoff-sdc-selftest:
	@for file in $(HANDOFF_SDC_CASES); do \
	  level=$$(sed -n 's/^level = "\(.*\)"/\1/p' $$file); \
	  case $$level in \
	    vlsu_bank) $(call handoff_sdc_check,$(BANK_LEVEL),$(HANDOFF)/vlsu_bank,$(SIGNOFF_BANK),$(HANDOFF_CHECK),--case $$file) || exit 1;; \
	    vlsu) $(call handoff_sdc_check,$(TOP_LEVEL),$(HANDOFF)/vlsu,$(SHIP_CONFIG),$(HANDOFF_CHECK),--case $$file) || exit 1;; \
	    *) echo "$$file: no level $$level in this grade"; exit 1;; \
	  esac; done
