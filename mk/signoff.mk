# Sign-off, one level at a time, the bank first

# Sign-off's tools run with an unlimited stack. In one clean release run the synthesis
# tool under the mutants check overflowed the default 8 MB while reading the RTL, a fault
# that the same check run alone on the same build did not show.
SIGNOFF := ulimit -s unlimited && signoff
SIGNOFF_BANK := signoff/$(BANK_LEVEL).toml
SIGNOFF_TOP := signoff/$(TOP_LEVEL).toml
SIGNOFF_CONFIGS := signoff/vlsu_bank.toml signoff/vlsu.toml signoff/vlsu_bank_1066.toml signoff/vlsu_1066.toml

.PHONY: signoff signoff-grade signoff-bank signoff-top signoff-validate signoff-design
signoff-validate:
	for config in $(SIGNOFF_CONFIGS); do $(SIGNOFF) validate $$config || exit 1; done

# Sources only: the lock, both design descriptions and the testbench
signoff-design: signoff-validate grade-src
	$(SIGNOFF) run $(SIGNOFF_BANK) --only lock,design --out build/signoff/$(BANK_LEVEL).design
	$(SIGNOFF) run $(SIGNOFF_TOP) --only lock,design,bench --out build/signoff/$(TOP_LEVEL).design

# Constraints and taps before routing: the bank on its placed DEF, the top on
# its netlist
.PHONY: signoff-early signoff-early-bank signoff-early-top
signoff-early-bank: $(BANK)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_BANK) --early $(BANK)/3_place.def --out build/signoff/$(BANK_LEVEL).early
signoff-early-top: $(TOP_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_TOP) --early $(TOP_NETLIST) --out build/signoff/$(TOP_LEVEL).early
signoff-early: signoff-early-bank signoff-early-top

# Whole runs on the final layouts
# A release run records its figures in runs/signoff.csv (SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?=
signoff-bank: $(BANK)/6_final.def $(BANK)/6_final.gds $(addprefix $(BANK)/,$(BANK_VIEWS))
	$(SIGNOFF) run $(SIGNOFF_BANK) $(SIGNOFF_FLAGS)
signoff-top: signoff-bank $(TOP)/6_final.def $(TOP)/6_final.gds
	$(SIGNOFF) run $(SIGNOFF_TOP) $(SIGNOFF_FLAGS)

# The project's own checks on the final layouts: gate-level scan shift and MBIST, flat
# timing across the hierarchy, the targets that sign-off does not measure, the reset
# structure, scan_en's timing, and the top's pins in the 1066 MHz grade or the parity
# log's unit bench in the 933 MHz grade
.PHONY: checks
checks: gatesim flat-timing targets reset-tree scan-en $(SHIP_CHECKS)

# One grade: its levels' sign-off, then the checks on the top that ships, whose sign-off
# figures flat timing lists beside its own, also when that run fails
signoff-grade:
	@status=0; $(MAKE) --no-print-directory signoff-top || status=1; \
	  $(MAKE) --no-print-directory checks || status=1; exit $$status

# Every level that ships, one grade after the other, so that one sign-off runs at a time
signoff:
	@status=0; for grade in $(GRADES); do \
	  echo "==== $$grade MHz grade"; \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || status=1; \
	done; exit $$status
