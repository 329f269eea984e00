# Equivalence of a placed netlist with its RTL

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(strip $(1))))]

# Reference: $(call EQUIV_REF,top,libraries,ports left out,file,sources)
# The file's .boxes beside it lists the black boxes; the macros are library
# cells here and are compared at their pins.
EQUIV_REF = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
  --findings $(4).findings -o $(4) $(5)

# Netlist of a placed DEF, without the ports left out and without taps:
# $(call EQUIV_NETLIST,level,DEF,ports left out,file,scratch folder)
EQUIV_NETLIST = LEVEL=$(1) DEF=$(2) REMOVED_PORTS="$(3)" NETLIST=$(4) BUILD_DIR=$(5) \
  $(PNR_RUN) tools/equiv/netlist.tcl

# Job file: $(call EQUIV_JOB,folder,top,libraries,clocks,held inputs,hints)
# The checker refuses a path through a symbolic link and inputs in its working
# folder, so the folder is a real path and the inputs lie in its in/ below it.
# Held inputs are given as name=value. The budget is about fifty times what the
# bank takes, so a stalled proof ends as a failure well inside the CI limit.
EQUIV_BUDGET_S := 600
EQUIV_JOB = printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: $(call equiv_list,$(3))" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: $(call equiv_list,$(4))" \
  "constants: {$(subst =,: ,$(subst $(equiv_space),$(equiv_comma) ,$(strip $(5))))}" \
  "hints: $(call equiv_list,$(6))" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: report.json" \
  "log_file: check.log" \
  > $(1)/job.yaml

# Check: $(call EQUIV_CHECK,job file), run in the job's folder
EQUIV_CHECK = eqcheck --config $(1)

# Exit codes: only 0 is a proof. 1 is a difference, 2 no answer, and 3 to 5 a
# refusal of an input or a failure to run.
EQUIV_PROVED := 0
EQUIV_DIFFERENT := 1
EQUIV_VERDICT = grep -h 'Verdict:' $(1)
