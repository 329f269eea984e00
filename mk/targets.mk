# Targets of the final layouts that sign-off does not measure

TARGETS_DIR := build/targets

.PHONY: targets targets-selftest
targets: $(BANK)/6_final.def $(TOP)/6_final.def $(BANK)/abstract/vlsu_bank.lef $(BANK)/reports/scan_chains.rpt \
  $(TOP)/reports/scan_chains.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py \
	  --bank-def $(BANK)/6_final.def --bank-settings flow/vlsu_bank/config.tcl \
	  --bank-chains $(BANK)/reports/scan_chains.rpt \
	  --top-def $(TOP)/6_final.def --top-settings flow/vlsu/config.tcl \
	  --top-chains $(TOP)/reports/scan_chains.rpt \
	  --lef $(BANK)/abstract/vlsu_bank.lef --out $(TARGETS_DIR)/targets.rpt

# Every rule must miss on a bad case
targets-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py --cases tests/cases/targets \
	  --work $(TARGETS_DIR)/cases
