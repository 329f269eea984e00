# Targets of the final layouts that sign-off does not measure

TARGETS_DIR := build/targets$(GRADE_SUFFIX)

.PHONY: targets targets-selftest
# The spares of the final layouts are held to the placed ones. ECO 1's top of the 933 MHz
# grade has the top's placement.
targets: $(BANK)/6_final.def $(SHIP)/6_final.def $(BANK)/3_place.def $(TOP)/3_place.def \
  $(BANK)/abstract/vlsu_bank.lef $(BANK)/reports/scan_chains.rpt $(SHIP)/reports/scan_chains.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py \
	  --bank-def $(BANK)/6_final.def --bank-placed-def $(BANK)/3_place.def \
	  $(call settings_options,$(BANK_LEVEL),--bank-settings) \
	  --bank-chains $(BANK)/reports/scan_chains.rpt \
	  --top-def $(SHIP)/6_final.def --top-placed-def $(TOP)/3_place.def \
	  $(call settings_options,$(TOP_LEVEL),--top-settings) \
	  --top-chains $(SHIP)/reports/scan_chains.rpt \
	  --bank-hold-records $(BANK)/reports/hold_cells_cts.tsv $(BANK)/reports/hold_cells_route.tsv \
	  --top-hold-records $(SHIP_HOLD_RECORDS) \
	  --lef $(BANK)/abstract/vlsu_bank.lef --out $(TARGETS_DIR)/targets.rpt

# Every rule must miss on a bad case
targets-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_targets.py --cases tests/cases/targets \
	  --work $(TARGETS_DIR)/cases

# Reset structure of the top's final netlist
# rst_n must clear the two synchronizer flops, set them through a gate with test_mode,
# and meet nothing else. The failing case wires the D input of the MBIST hold register
# to rst_n.
RESET_TREE_DIR := build/reset_tree$(GRADE_SUFFIX)
.PHONY: reset-tree reset-tree-selftest
reset-tree: $(SHIP)/6_final.v scripts/check_reset_tree.py
	python3 scripts/check_reset_tree.py $(SHIP)/6_final.v

reset-tree-selftest: $(SHIP)/6_final.v scripts/check_reset_tree.py
	@mkdir -p $(RESET_TREE_DIR)
	awk '/u_mbist.hold_q/ { held = 1 } held && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(rst_n)"); held = 0 } { print }' \
	  $(SHIP)/6_final.v > $(RESET_TREE_DIR)/bad_hold.v
	@if python3 scripts/check_reset_tree.py $(RESET_TREE_DIR)/bad_hold.v > $(RESET_TREE_DIR)/bad_hold.log; then \
	  cat $(RESET_TREE_DIR)/bad_hold.log; echo "the reset check passed a flop fed by rst_n"; exit 1; fi
	grep "FAULT rst_n reaches u_mbist.hold_q" $(RESET_TREE_DIR)/bad_hold.log

# Synthesized cells of the top by unit, the table in the specification
# The failing case renames the order unit's registers, which then match no unit.
UNIT_CELLS_DIR := build/unit_cells
.PHONY: unit-cells unit-cells-selftest
unit-cells: $(TOP_NETLIST) scripts/unit_cells.py
	python3 scripts/unit_cells.py $(TOP_NETLIST)

unit-cells-selftest: $(TOP_NETLIST) scripts/unit_cells.py
	@mkdir -p $(UNIT_CELLS_DIR)
	sed 's/\\u_core\.u_order\./\\u_core.u_sequence./' $(TOP_NETLIST) > $(UNIT_CELLS_DIR)/renamed.v
	@if python3 scripts/unit_cells.py $(UNIT_CELLS_DIR)/renamed.v > $(UNIT_CELLS_DIR)/renamed.log 2>&1; then \
	  echo "the unit table passed a register of no unit"; exit 1; fi
	@tail -n 1 $(UNIT_CELLS_DIR)/renamed.log

# Pins of the 1066 MHz grade's top against release 1.1's, whose slot it takes
# The failing case moves one west request pin by one M4 track.
TOP_PINS_REFERENCE := build/vlsu_eco1/abstract/vlsu.lef
TOP_PINS_DIR := build/top_pins
.PHONY: top-pins top-pins-reference top-pins-selftest
top-pins-reference:
	$(MAKE) --no-print-directory GRADE=933 $(TOP_PINS_REFERENCE)

top-pins: $(TOP)/abstract/vlsu.lef scripts/check_top_pins.py top-pins-reference
	python3 scripts/check_top_pins.py --reference $(TOP_PINS_REFERENCE) $(TOP)/abstract/vlsu.lef

top-pins-selftest: scripts/check_top_pins.py top-pins-reference
	python3 scripts/check_top_pins.py --reference $(TOP_PINS_REFERENCE) --work $(TOP_PINS_DIR) \
	  $(addprefix --case ,$(sort $(wildcard tests/cases/top_pins/*.toml)))

# Setup slack at SS where ECO 2 will gate, with sign-off's extraction of the final top,
# and the spare clusters nearest to those registers
ECO2_ENDPOINTS := build/eco2_endpoints$(GRADE_SUFFIX).rpt
.PHONY: eco2-endpoints
eco2-endpoints: $(TOP)/6_final.odb flow/eco2_endpoints.tcl
	@test -f build/signoff/$(TOP_LEVEL)/parasitics/SS.spef || \
	  { echo "sign-off's extraction of $(TOP_LEVEL) is missing: run its sign-off first"; exit 1; }
	LEVEL=$(TOP_LEVEL) DESIGN=$(DESIGN_$(TOP_LEVEL)) BUILD_DIR=$(TOP) MODE_SDC=constraints/$(TOP_LEVEL)_func.sdc \
	  SIGNOFF_SPEF=build/signoff/$(TOP_LEVEL)/parasitics/SS.spef REPORT=$(ECO2_ENDPOINTS) \
	  $(PNR_RUN) flow/eco2_endpoints.tcl
