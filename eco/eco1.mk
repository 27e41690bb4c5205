# CHANGE 1 SOURCES
# The released rtl/, tb/ and tests/ stay as they are. build/eco1/src is a
# copy of them with every eco/*.patch applied in name order, and it is made
# again when the content of a copied file, a patch or this file changes.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src eco1-lint

# A patch that no longer applies exactly stops the target. No copy is left in
# build/eco1/src then, and the half-patched tree stays in src.new with its
# rejects. The lock keeps two makes from building the copy at the same time.
eco1-src: eco/design.json
	@mkdir -p $(ECO1)
	@set -e; exec 9> $(ECO1)/src.lock; flock 9; \
	hash=$$(find rtl tb tests -name __pycache__ -prune -o -type f -print | LC_ALL=C sort \
	  | xargs sha256sum $(ECO1_PATCHES) eco/eco1.mk | sha256sum | cut -d' ' -f1); \
	if [ -d $(ECO1_SRC) ] && [ "$$(cat $(ECO1)/src.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco1-src: inputs unchanged, keeping $(ECO1_SRC)"; exit 0; \
	fi; \
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new $(ECO1)/src.sha256; \
	mkdir -p $(ECO1_SRC).new; \
	cp -R rtl tb tests $(ECO1_SRC).new/; \
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1-src: applying $$patch"; \
	  patch -d $(ECO1_SRC).new -p1 --fuzz=0 --forward --no-backup-if-mismatch \
	    -i $(CURDIR)/$$patch < /dev/null || { echo "eco1-src: $$patch does not apply"; exit 1; }; \
	done; \
	mv $(ECO1_SRC).new $(ECO1_SRC); \
	echo "$$hash" > $(ECO1)/src.sha256

# DESIGN OF THE CHANGE
# eco/design.json is written here from design.json, with every rtl/, tb/ and
# tests/ path moved into the patched copy. Bench runs that only the patched
# bench has are added to its plusargs from ECO1_RUNS (+test=NAME each).
ECO1_RUNS := +test=clamp_flag

define ECO1_DESIGN_SCRIPT
import json
import sys

design = json.load(open("design.json"))

def patched(path):
    if path.split("/")[0] in ("rtl", "tb", "tests"):
        return "build/eco1/src/" + path
    return path

for key in ("files", "inc"):
    design[key] = [patched(path) for path in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [patched(path) for path in design["bench"][key]]
design["bench"]["plusargs"] += sys.argv[1:]
json.dump(design, sys.stdout, indent=2)
print()
endef
export ECO1_DESIGN_SCRIPT

eco/design.json: design.json eco/eco1.mk
	python3 -c "$$ECO1_DESIGN_SCRIPT" $(ECO1_RUNS) > $@.new
	mv $@.new $@

# LINT
# verilator -Wall on the patched RTL must find nothing that it does not find
# on the released RTL, whose own findings stay as they were released. The
# kit's cells (pads, clock gate, SRAM macros) are left out of both runs, since
# their models are not lint-clean.
ECO1_RELEASED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO1_LINT = verilator --lint-only -Wall -Wno-fatal --top-module lilac_gc $(ECO1)/lint.vlt

define ECO1_KIT_CELLS
`verilator_config
lint_off -rule MODMISSING -file "*" -match "*module: 'sg13g2_*"
lint_off -rule MODMISSING -file "*" -match "*module: 'RM_IHPSG13_1P_*"
endef

define ECO1_LINT_SCRIPT
import collections
import re
import sys

def findings(log):
    found = collections.Counter()
    for line in open(log):
        if not line.startswith("%"):
            continue
        match = re.match(r"%Warning-(\w+): (\S+?):\d+:\d+: (.*)", line)
        if not match:
            sys.exit(f"eco1-lint: {log}: not a warning: {line.strip()}")
        rule, path, text = match.groups()
        found[(rule, path.removeprefix("build/eco1/src/"), text.strip())] += 1
    return found

released = findings(sys.argv[1])
patched = findings(sys.argv[2])
new = patched - released
for rule, path, text in sorted(new):
    print(f"eco1-lint: new {rule} in {path}: {text}")
print(f"eco1-lint: {sum(released.values())} findings in the released RTL, "
      f"{sum(patched.values())} in the patched RTL, {sum(new.values())} new")
sys.exit(1 if new else 0)
endef
export ECO1_LINT_SCRIPT

eco1-lint: eco1-src
	$(file >$(ECO1)/lint.vlt,$(ECO1_KIT_CELLS))
	$(ECO1_LINT) $(ECO1_RELEASED_RTL) > $(ECO1)/lint_released.log 2>&1 || { cat $(ECO1)/lint_released.log; exit 1; }
	$(ECO1_LINT) $(ECO1_RTL) > $(ECO1)/lint_patched.log 2>&1 || { cat $(ECO1)/lint_patched.log; exit 1; }
	python3 -c "$$ECO1_LINT_SCRIPT" $(ECO1)/lint_released.log $(ECO1)/lint_patched.log
