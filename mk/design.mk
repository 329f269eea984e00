# Sources, as the design descriptions list them

DESIGN_JSON := design.json
BANK_JSON := designs/vlsu_bank.json

json_list = $(shell python3 -c 'import json, sys, functools; value = functools.reduce(lambda value, key: value[int(key) if isinstance(value, list) else key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(entry if isinstance(entry, str) else entry.get("model", "") for entry in value) if isinstance(value, list) else value)' $(1) $(2))

RTL_FILES := $(call json_list,$(DESIGN_JSON),files)
BANK_RTL_FILES := $(call json_list,$(BANK_JSON),files)
BENCH_FILES := $(call json_list,$(DESIGN_JSON),bench files)
MACRO_MODELS := $(call json_list,$(DESIGN_JSON),macros)
BENCH_TOP := vlsu_tb
