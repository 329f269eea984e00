# Continuous integration: make ci runs every step below, the short ones first

include tools/equiv.mk

CI_DIR := build/ci
CI_LOGS := $(CI_DIR)/logs
CI_RECORD := $(CI_DIR)/steps.txt
CI_SIGNOFF := $(CI_DIR)/signoff

# Three steps at once, each with its tools at THREADS threads, keep within the
# machine's 15 cores
CI_JOBS ?= 3

# Steps
# Each step is a target ci-NAME that can be made alone. make ci runs each one
# as ci-step-NAME, with its output in $(CI_LOGS)/NAME.log, and starts the long
# ones only once sources, reset_x and design have passed.
CI_STEPS := sources reset-x design bench repairs parity mutants place placed equiv floorplan scan-en early-bank synth-top early-top \
  grade-lock grade-place grade-floorplan grade-early-bank grade-synth-top grade-early-top

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS)) $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_LOGS) $(CI_RECORD)
	@mkdir -p $(CI_LOGS) && touch $(CI_RECORD)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)); status=$$?; \
	  passed=$$(grep -c ' pass ' $(CI_RECORD)); failed=$$(grep -c ' FAIL ' $(CI_RECORD)); \
	  for step in $(CI_STEPS); do grep -q "^$$step " $(CI_RECORD) || echo "not run: $$step"; done; \
	  if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then failed=1; fi; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  exit $$status

$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-$* > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	  printf '%-11s %-4s %5d s\n' $* $$verdict $$(( $$(date +%s) - start )) | tee -a $(CI_RECORD); \
	  if [ $$status -ne 0 ]; then tail -n 40 $(CI_LOGS)/$*.log; fi; \
	  exit $$status

ci-step-reset-x: ci-step-sources
ci-step-design: ci-step-reset-x
ci-step-bench ci-step-repairs ci-step-parity ci-step-mutants ci-step-place: ci-step-design
# The top's synthesis takes the bank's timing view, so it carries the bank on
# from its placement
ci-step-synth-top: ci-step-place
ci-step-placed: ci-step-place
ci-step-equiv: ci-step-placed
ci-step-scan-en: ci-step-placed
ci-step-floorplan: ci-step-equiv
ci-step-early-bank: ci-step-floorplan
ci-step-early-top: ci-step-synth-top
ci-step-grade-lock ci-step-grade-place: ci-step-design
ci-step-grade-floorplan ci-step-grade-early-bank ci-step-grade-synth-top: ci-step-grade-place
ci-step-grade-early-top: ci-step-grade-synth-top

$(CI_DIR):
	mkdir -p $@

# Sign-off runs
# $(call ci_signoff,configuration,output folder,options[,cores]): PASS, OPEN
# and PARTIAL exit 0 and pass, FAIL and ERROR fail, and so does a run that ends
# without a verdict.
ci_signoff = mkdir -p $(dir $(2)) && $(SIGNOFF) run $(1) $(3) -j $(or $(4),$(THREADS)) --out $(2) > $(2).log 2>&1; status=$$?; \
  cat $(2).log; [ $$status -eq 0 ] && tail -n 1 $(2).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '

CI_BENCH_GROUPS := lock,design,bench,coverage
CI_DESIGN_GROUPS := lock,design

# Sources and configurations
ci-sources: check-sources signoff-validate

# Sign-off of the sources, in the grade's copy: the checkout's RTL and bench with ECO 1's
# patches
ci-design: grade-src
	$(call ci_signoff,$(SIGNOFF_BANK),$(CI_SIGNOFF)/vlsu_bank.design,--only $(CI_DESIGN_GROUPS))

ci-bench: grade-src
	$(call ci_signoff,$(SIGNOFF_TOP),$(CI_SIGNOFF)/vlsu.bench,--only $(CI_BENCH_GROUPS))

# The repairs' benches in the simulator, and each of their runs failing on the RTL of
# the release before its repair
ci-repairs: repair-benches repair-benches-selftest

# The unit bench that takes the parity count to saturation
ci-parity: parity-unit-bench

# Mutants take the longest of all steps, so they get the cores that the other
# two lanes leave.
CI_MUTANT_CORES := 6

ci-mutants: grade-src
	$(call ci_signoff,$(SIGNOFF_TOP),$(CI_SIGNOFF)/vlsu.mutants,--only mutants,$(CI_MUTANT_CORES))

# Reset in four states
# The bench runs on the RTL of the whole top. The fault run takes the reset off
# the completion pointer's done flags, which leaves cpl_store and cpl_error
# unknown at the ports, and must fail.
RESET_X_DIR := $(CI_DIR)/reset_x
RESET_X_FILES := tests/reset_x/files.f
RESET_X_TOP := vlsu_reset_x_tb
RESET_X_FAULT := --source rtl/vlsu_core_complete.sv --register done

# $(call reset_x_run,file list,log)
reset_x_run = $(call SIM_RUN,$(RESET_X_TOP),$(1),1) > $(2) 2>&1 < /dev/null

ci-reset-x:
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	@listed="$$(grep '^rtl/' $(RESET_X_FILES) | tr '\n' ' ')"; \
	  if [ "$$(echo $$listed)" != "$(strip $(RTL_FILES))" ]; then \
	    echo "$(RESET_X_FILES) does not list the RTL files of $(DESIGN_JSON) in their order"; exit 1; \
	  fi
	$(call reset_x_run,$(RESET_X_FILES),$(RESET_X_DIR)/run.log); status=$$?; \
	  tail -n 5 $(RESET_X_DIR)/run.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(RESET_X_DIR)/run.log | grep -q '^RESET_X PASS'
	python3 tests/reset_x/drop_reset.py --files $(RESET_X_FILES) $(RESET_X_FAULT) --out $(RESET_X_DIR)/fault
	$(call reset_x_run,$(RESET_X_DIR)/fault/files.f,$(RESET_X_DIR)/fault/run.log); status=$$?; \
	  tail -n 1 $(RESET_X_DIR)/fault/run.log; \
	  [ $$status -ne 0 ] && grep -q '^RESET_X FAIL' $(RESET_X_DIR)/fault/run.log
	@echo "reset_x: passes on the RTL and fails with the reset of done taken out"

# Bank through global placement
# The flow's own stages stop on a failed check_placement (placement) and
# check_power_grid (grid), both Tcl errors.
ci-place: place-bank

# Placed checks
# These add what the stages leave out: constraints that match nothing or leave
# endpoints untimed, supply pins on no net (cells added after the grid stage),
# and macros off the core or its sites. Each fault case must fail with its own
# fault that the level's own DEF does not show.
PLACED_DIR := $(CI_DIR)/placed
PLACED_CASES := tests/cases/placed
PLACED_SDC_CASES := unmatched:unmatched unconstrained:constraints
PLACED_DEF_CASES := macro_overlap:placement macro_off_grid:macros unpowered:supply_pins grid_cut:power_grid

# $(call placed_check,DEF,SDC,log)
placed_check = LEVEL=$(BANK_LEVEL) DESIGN=vlsu_bank BUILD_DIR=$(PLACED_DIR)/level DEF=$(1) SDC=$(2) \
  $(PNR_RUN) $(CI_DIR)/placed_check.tcl > $(3) 2>&1

define CI_PLACED_TCL
# Placed checks of one level, on its DEF and layout constraints

set corners {slow}
source flow/setup.tcl
read_def $::env(DEF)
set block [ord::get_db_block]

set faults 0
proc fault {kind detail} {
  puts "FAULT $kind: $detail"
  incr ::faults
}

# Constraints that match nothing
# The searches are wrapped while the SDC is read, because the tool only warns
# when a pattern finds nothing. A search with -quiet may find nothing.
set searches {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach command $searches {
  rename ::$command ::placed_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::placed_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_constraints
foreach command $searches {
  rename ::$command {}
  rename ::placed_$command ::$command
}
foreach search $unmatched {
  fault unmatched "$search finds nothing"
}

# Unconstrained endpoints and other timing gaps
if {![check_setup -verbose]} {
  fault constraints "check_setup reports gaps, listed above"
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  fault placement $message
}

# Supply grid and supply pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault power_grid "$net: $message"
  }
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  fault supply_pins "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 3]"
}

# Macros inside the core, on whole sites and rows
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fault macros "$name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macros "$name reaches outside the core"
  } elseif {([$box xMin] - [$core xMin]) % [$site getWidth] != 0
            || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    fault macros "$name is off the site grid"
  }
}

puts "Placed checks of [$block getName]: $macros macros, $faults fault(s)"
if {$faults > 0} {
  exit 1
}
endef

$(CI_DIR)/placed_check.tcl: mk/ci.mk | $(CI_DIR)
	$(file >$@,$(value CI_PLACED_TCL))
	@echo "wrote $@"

ci-placed: $(BANK)/3_place.def $(CI_DIR)/placed_check.tcl
	@rm -rf $(PLACED_DIR) && mkdir -p $(PLACED_DIR)/level
	python3 $(PLACED_CASES)/break_def.py $(BANK)/3_place.def $(PLACED_DIR)/cases --macro $(MACRO)
	@$(call placed_check,$(BANK)/3_place.def,$(FLOW_SDC_$(BANK_LEVEL)),$(PLACED_DIR)/placed.log); status=$$?; \
	  grep -h '^FAULT' $(PLACED_DIR)/placed.log > $(PLACED_DIR)/placed.faults; \
	  failed=0; \
	  for entry in $(addprefix sdc:,$(PLACED_SDC_CASES)) $(addprefix def:,$(PLACED_DEF_CASES)); do \
	    IFS=: read -r kind name expected <<< "$$entry"; \
	    if [ $$kind = sdc ]; then def=$(BANK)/3_place.def; sdc=$(PLACED_CASES)/$$name.sdc; \
	    else def=$(PLACED_DIR)/cases/$$name.def; sdc=$(FLOW_SDC_$(BANK_LEVEL)); fi; \
	    log=$(PLACED_DIR)/cases/$$name.log; \
	    $(call placed_check,$$def,$$sdc,$$log); case_status=$$?; \
	    found=$$(grep -h "^FAULT $$expected:" $$log | grep -vxF -f $(PLACED_DIR)/placed.faults | head -n 1); \
	    if [ $$case_status -ne 0 ] && [ -n "$$found" ]; then \
	      echo "case $$name fails as it must: $$found"; \
	    else \
	      echo "case $$name: no new FAULT $$expected, exit $$case_status"; failed=1; \
	    fi; \
	  done; \
	  grep -hE '^(FAULT|Placed checks|Warning)' $(PLACED_DIR)/placed.log; \
	  [ $$status -eq 0 ] && [ $$failed -eq 0 ]

# Equivalence of the placed bank, scan stitched, with its RTL
# The checker wants real paths, so its folders are taken below the resolved
# build folder. The fault run turns the netlist's first AND2 into a NAND2 and
# must end as a difference.
EQUIV_DIR := $(CI_DIR)/equiv
EQUIV_FAULT_DIR := $(CI_DIR)/equiv_fault
EQUIV_WORK = $(realpath build)/ci/equiv
EQUIV_FAULT_WORK = $(realpath build)/ci/equiv_fault
EQUIV_LEFT_OUT := scan_out
EQUIV_HELD := scan_en=0
BANK_CLOCKS := $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(BANK_JSON))

# $(call equiv_job,folder)
equiv_job = $(call EQUIV_JOB,$(1),vlsu_bank,$(SLOW_LIBS),$(BANK_CLOCKS),$(EQUIV_HELD),$(realpath $(BANK)/synth/stages))

ci-equiv: $(BANK)/3_place.def $(BANK_NETLIST)
	@rm -rf $(EQUIV_DIR) $(EQUIV_FAULT_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_FAULT_DIR)/in $(CI_DIR)/netlist
	$(call EQUIV_REF,vlsu_bank,$(SLOW_LIBS),$(EQUIV_LEFT_OUT),$(EQUIV_DIR)/in/ref.v,$(BANK_RTL_FILES)) \
	  > $(CI_DIR)/netlist/ref.log 2>&1 || { cat $(CI_DIR)/netlist/ref.log; exit 1; }
	$(call EQUIV_NETLIST,vlsu_bank,$(BANK)/3_place.def,$(EQUIV_LEFT_OUT),$(EQUIV_DIR)/in/net.v,$(CI_DIR)/netlist) \
	  > $(CI_DIR)/netlist/netlist.log 2>&1 || { cat $(CI_DIR)/netlist/netlist.log; exit 1; }
	@$(call equiv_job,$(EQUIV_WORK)) && echo "wrote $(EQUIV_WORK)/job.yaml"
	cd $(EQUIV_WORK) && $(call EQUIV_CHECK,job.yaml) > run.log 2>&1; status=$$?; \
	  $(call EQUIV_VERDICT,$(EQUIV_WORK)/run.log); [ $$status -eq $(EQUIV_PROVED) ]
	cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_FAULT_DIR)/in/
	sed -E '0,/^ AND2x2_ASAP7_75t_(R|L|SL) /s// NAND2x2_ASAP7_75t_\1 /' $(EQUIV_DIR)/in/net.v > $(EQUIV_FAULT_DIR)/in/net.v
	! cmp -s $(EQUIV_DIR)/in/net.v $(EQUIV_FAULT_DIR)/in/net.v
	@$(call equiv_job,$(EQUIV_FAULT_WORK)) && echo "wrote $(EQUIV_FAULT_WORK)/job.yaml"
	cd $(EQUIV_FAULT_WORK) && $(call EQUIV_CHECK,job.yaml) > run.log 2>&1; status=$$?; \
	  $(call EQUIV_VERDICT,$(EQUIV_FAULT_WORK)/run.log); [ $$status -eq $(EQUIV_DIFFERENT) ]
	@echo "equivalence: the placed bank is proved, and the netlist with one gate inverted is not"

# Floorplan and scan targets of the placed bank
ci-floorplan: $(BANK)/3_place.def
	python3 scripts/check_floorplan.py --cases tests/cases/floorplan
	$(MAKE) --no-print-directory targets-selftest
	python3 scripts/check_floorplan.py $(BANK)/3_place.def --settings flow/vlsu_bank/config.tcl

# scan_en timed in the placed bank's capture mode, and not with release 1.3's constraints
ci-scan-en: scan-en-bank scan-en-selftest

# Early sign-off: the bank on its placed DEF, the top on its netlist
ci-early-bank: $(BANK)/3_place.def
	$(call ci_signoff,$(SIGNOFF_BANK),$(CI_SIGNOFF)/$(BANK_LEVEL).early,--early $(BANK)/3_place.def)

ci-synth-top: synth-top

ci-early-top: $(TOP_NETLIST)
	$(call ci_signoff,$(SIGNOFF_TOP),$(CI_SIGNOFF)/$(TOP_LEVEL).early,--early $(TOP_NETLIST))

# The 1066 MHz grade
# The lock with the grade's configurations, which include its locked limits, then the
# grade's bank through placement, its views and the top's synthesis, with --early at
# both levels, as above
ci-grade-lock:
	$(call ci_signoff,signoff/vlsu_bank_1066.toml,$(CI_SIGNOFF)/vlsu_bank_1066.lock,--only lock)
	$(call ci_signoff,signoff/vlsu_1066.toml,$(CI_SIGNOFF)/vlsu_1066.lock,--only lock)

ci-grade-place ci-grade-early-bank ci-grade-synth-top ci-grade-early-top: ci-grade-%:
	$(MAKE) --no-print-directory GRADE=1066 ci-$*

# The grade's placed bank held to its floorplan, scan and spare-cell targets, and its
# scan_en timed in the capture mode
ci-grade-floorplan:
	$(MAKE) --no-print-directory GRADE=1066 check-floorplan-bank scan-en-bank
