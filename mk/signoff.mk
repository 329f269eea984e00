# Sign-off, one level at a time, the bank first

SIGNOFF := signoff
SIGNOFF_BANK := signoff/vlsu_bank.toml
SIGNOFF_TOP := signoff/vlsu.toml

.PHONY: signoff signoff-bank signoff-top signoff-eco1 signoff-validate signoff-design
signoff-validate:
	$(SIGNOFF) validate $(SIGNOFF_BANK)
	$(SIGNOFF) validate $(SIGNOFF_TOP)
	$(SIGNOFF) validate $(ECO1_SIGNOFF)

# Sources only: the lock, both design descriptions and the testbench
signoff-design: signoff-validate
	$(SIGNOFF) run $(SIGNOFF_BANK) --only lock,design --out build/signoff/vlsu_bank.design
	$(SIGNOFF) run $(SIGNOFF_TOP) --only lock,design,bench --out build/signoff/vlsu.design

# Constraints and taps before routing: the bank on its placed DEF, the top on
# its netlist
.PHONY: signoff-early signoff-early-bank signoff-early-top
signoff-early-bank: $(BANK)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_BANK) --early $(BANK)/3_place.def
signoff-early-top: $(TOP_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_TOP) --early $(TOP_NETLIST)
signoff-early: signoff-early-bank signoff-early-top

# Whole runs on the final layouts
# A release run records its figures in runs/signoff.csv (SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?=
signoff-bank: $(BANK)/6_final.def $(BANK)/6_final.gds $(addprefix $(BANK)/,$(BANK_VIEWS))
	$(SIGNOFF) run $(SIGNOFF_BANK) $(SIGNOFF_FLAGS)
signoff-top: signoff-bank $(TOP)/6_final.def $(TOP)/6_final.gds
	$(SIGNOFF) run $(SIGNOFF_TOP) $(SIGNOFF_FLAGS)

# Release 1.1 ships the ECO's top, which starts from release 1.0's final layout
signoff-eco1: signoff-bank eco1 $(TOP)/6_final.def
	$(SIGNOFF) run $(ECO1_SIGNOFF) $(SIGNOFF_FLAGS)

# The project's own checks on the final layouts: gate-level scan shift and MBIST, flat
# timing across the hierarchy, the targets that sign-off does not measure and the reset
# structure, and the unit bench of the parity log when the ECO ships
.PHONY: checks
checks: gatesim flat-timing targets reset-tree $(SHIP_CHECKS)

# The checks run on the top that ships, after its sign-off, whose figures flat timing
# lists beside its own, and also when that run fails.
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-eco1 || status=1; \
	  $(MAKE) --no-print-directory checks || status=1; exit $$status
