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

# Pins of the 1066 MHz grade's top against the 933 MHz grade's, since either takes the
# same slot. The failing case moves one west request pin by one M4 track.
TOP_PINS_REFERENCE := build/vlsu/abstract/vlsu.lef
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

# scan_en in the capture mode: every sink of its tree is timed at SS and FF, at both
# levels. The failing cases read release 1.3's common constraints, which held scan_en
# at 0 in every sign-off mode, and must report untimed sinks.
SCAN_EN_DIR := build/scan_en$(GRADE_SUFFIX)
SCAN_EN_CASES := tests/cases/scan_en
# $(call scan_en_run,level,def,clock tree built,sdc,log)
scan_en_run = LEVEL=$(1) DESIGN=$(DESIGN_$(1)) BUILD_DIR=build/$(1) DEF=$(2) CLOCK_TREE=$(3) MODE_SDC=$(4) \
  $(PNR_RUN) scripts/scan_en_check.tcl > $(5) 2>&1
# $(call scan_en_pass,log) and $(call scan_en_fail,log) judge a run by its status and verdict
scan_en_pass = status=$$?; grep -h '^scan_en sinks\|^worst' $(1); [ $$status -eq 0 ] && tail -n 1 $(1) | grep -qx 'SCAN_EN PASS'
scan_en_fail = status=$$?; grep -h '^scan_en sinks' $(1); [ $$status -ne 0 ] && tail -n 1 $(1) | grep -qx 'SCAN_EN FAIL' \
  && grep -q '^untimed: ' $(1) && echo "the case fails as it must"

.PHONY: scan-en scan-en-bank scan-en-selftest
scan-en-bank: $(BANK)/3_place.def scripts/scan_en_check.tcl
	@mkdir -p $(SCAN_EN_DIR)
	@echo "placed bank, capture mode"
	@$(call scan_en_run,$(BANK_LEVEL),$(BANK)/3_place.def,0,constraints/$(BANK_LEVEL)_capture.sdc,$(SCAN_EN_DIR)/placed.log); \
	  $(call scan_en_pass,$(SCAN_EN_DIR)/placed.log)

scan-en-selftest: $(BANK)/3_place.def scripts/scan_en_check.tcl
	@mkdir -p $(SCAN_EN_DIR)
	@echo "placed bank, capture mode of release 1.3"
	@$(call scan_en_run,$(BANK_LEVEL),$(BANK)/3_place.def,0,$(SCAN_EN_CASES)/vlsu_bank_capture.sdc,$(SCAN_EN_DIR)/old_bank.log); \
	  $(call scan_en_fail,$(SCAN_EN_DIR)/old_bank.log)

scan-en: $(BANK)/6_final.def $(SHIP)/6_final.def $(SHIP)/6_final.odb scripts/scan_en_check.tcl scan-en-selftest
	@mkdir -p $(SCAN_EN_DIR)
	@echo "final bank, capture mode"
	@$(call scan_en_run,$(BANK_LEVEL),$(BANK)/6_final.def,1,constraints/$(BANK_LEVEL)_capture.sdc,$(SCAN_EN_DIR)/bank.log); \
	  $(call scan_en_pass,$(SCAN_EN_DIR)/bank.log)
	@echo "final top, capture mode"
	@$(call scan_en_run,$(TOP_LEVEL),$(SHIP)/6_final.def,1,constraints/$(TOP_LEVEL)_capture.sdc,$(SCAN_EN_DIR)/top.log); \
	  $(call scan_en_pass,$(SCAN_EN_DIR)/top.log)
	@echo "final top, capture mode of release 1.3"
	@$(call scan_en_run,$(TOP_LEVEL),$(SHIP)/6_final.def,1,$(SCAN_EN_CASES)/vlsu_capture.sdc,$(SCAN_EN_DIR)/old_top.log); \
	  $(call scan_en_fail,$(SCAN_EN_DIR)/old_top.log)
