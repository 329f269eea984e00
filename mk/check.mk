# Checks that CI runs on every landing

# Every RTL file is listed once in design.json, the bank's files are among them,
# and every file named exists
.PHONY: check-sources
check-sources:
	@python3 -c 'import json, pathlib, sys; \
	top, bank = (json.load(open(path)) for path in sys.argv[1:3]); \
	listed = top["files"]; \
	problems = [f"{path} is not in {sys.argv[1]}" for path in sorted(map(str, pathlib.Path("rtl").glob("*.sv"))) if path not in listed]; \
	problems += [f"{path} is listed twice" for path in sorted(set(listed)) if listed.count(path) > 1]; \
	problems += [f"{path} of {sys.argv[2]} is not in {sys.argv[1]}" for path in bank["files"] if path not in listed]; \
	problems += [f"{listed[0]} is not the package" for _ in [0] if listed[0] != "rtl/vlsu_pkg.sv"]; \
	named = listed + top["bench"]["files"] + bank["bench"]["files"] + [macro["model"] for macro in top["macros"] if "model" in macro]; \
	problems += [f"{path} does not exist" for path in sorted(set(named)) if not pathlib.Path(path).is_file()]; \
	print("\n".join(problems)) if problems else print("sources: every RTL file listed"); \
	sys.exit(1 if problems else 0)' $(DESIGN_JSON) $(BANK_JSON)

# Equivalence of the bank's last placed netlist with its RTL, or of its
# synthesized netlist until placement writes one
BANK_EQUIV_NETLIST := $(firstword $(wildcard $(BANK)/3_place.v) $(BANK_NETLIST))
$(eval $(call content_stamp,$(BANK)/equiv/pass,$(EQUIV_RUN) $(BANK_RTL_FILES) $(BANK_EQUIV_NETLIST)))
$(BANK)/equiv/pass: $(BANK)/equiv/pass.sum
	@echo "equivalence of $(BANK_EQUIV_NETLIST), log in $(BANK)/logs/equiv.log"
	@TOP=vlsu_bank SOURCES="$(BANK_RTL_FILES)" BLACKBOXES= LIBS="$(SLOW_LIBS)" \
	  NETLIST=$(BANK_EQUIV_NETLIST) STAGES=$(BANK)/synth/stages WORK=$(BANK)/equiv/run \
	  CLOCKS=clk THREADS=$(THREADS) $(EQUIV_RUN) > $(BANK)/logs/equiv.log 2>&1 \
	  || { tail -20 $(BANK)/logs/equiv.log; exit 1; }
	@tail -3 $(BANK)/logs/equiv.log
	@touch $@

.PHONY: check-equiv
check-equiv: $(BANK)/equiv/pass

# The flow through global placement of the bank
.PHONY: check-flow
check-flow: place-bank

.PHONY: check
check: check-sources signoff-design check-flow check-equiv signoff-early
