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

# The flow through global placement of the bank
.PHONY: check-flow
check-flow: place-bank

.PHONY: check
check: check-sources signoff-design check-flow signoff-early
