# CHANGE 2 SOURCES
# build/eco2/src is change 1's patched copy with every eco/change2/*.patch
# applied in name order. Change 1's rules take only eco/*.patch, so release
# 1.1 builds as it was released.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES = $(sort $(wildcard eco/change2/*.patch))

.PHONY: eco2-src eco2-lint

eco2-src: eco1-src eco/change2/design.json
	@mkdir -p $(ECO2)
	@set -e; exec 9> $(ECO2)/src.lock; flock 9; \
	hash=$$( (cat $(ECO1)/src.sha256; sha256sum $(ECO2_PATCHES) eco/eco2.mk) | sha256sum | cut -d' ' -f1); \
	if [ -d $(ECO2_SRC) ] && [ "$$(cat $(ECO2)/src.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco2-src: inputs unchanged, keeping $(ECO2_SRC)"; exit 0; \
	fi; \
	rm -rf $(ECO2_SRC) $(ECO2_SRC).new $(ECO2)/src.sha256; \
	cp -R $(ECO1_SRC) $(ECO2_SRC).new; \
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2-src: applying $$patch"; \
	  patch -d $(ECO2_SRC).new -p1 --fuzz=0 --forward --no-backup-if-mismatch \
	    -i $(CURDIR)/$$patch < /dev/null || { echo "eco2-src: $$patch does not apply"; exit 1; }; \
	done; \
	mv $(ECO2_SRC).new $(ECO2_SRC); \
	echo "$$hash" > $(ECO2)/src.sha256

# DESIGN OF THE CHANGE
# eco/change2/design.json is change 1's with its paths moved into this copy
# and the bench runs that only this bench has added.
ECO2_RUNS := +test=handshake +test=handshake_rescan

define ECO2_DESIGN_SCRIPT
import json
import sys

design = json.load(open("eco/design.json"))

def patched(path):
    return path.replace("build/eco1/src/", "build/eco2/src/", 1)

for key in ("files", "inc"):
    design[key] = [patched(path) for path in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [patched(path) for path in design["bench"][key]]
design["bench"]["plusargs"] += sys.argv[1:]
json.dump(design, sys.stdout, indent=2)
print()
endef
export ECO2_DESIGN_SCRIPT

eco/change2/design.json: eco/design.json eco/eco2.mk
	python3 -c "$$ECO2_DESIGN_SCRIPT" $(ECO2_RUNS) > $@.new
	mv $@.new $@

# LINT
# Against change 1's patched RTL, as change 1 is linted against the release.
# The paths are read as change 1's, so that equal findings compare equal.
ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/change2/design.json"))["files"]))')

eco2-lint: eco2-src eco1-lint
	$(ECO1_LINT) $(ECO2_RTL) > $(ECO2)/lint_patched.log 2>&1 || { cat $(ECO2)/lint_patched.log; exit 1; }
	sed 's#build/eco2/src/#build/eco1/src/#' $(ECO2)/lint_patched.log > $(ECO2)/lint_compared.log
	python3 -c "$$ECO1_LINT_SCRIPT" $(ECO1)/lint_patched.log $(ECO2)/lint_compared.log
