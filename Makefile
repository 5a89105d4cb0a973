# =============================================================================
# Makefile    Build, check and sign off the motion estimator
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANES       ?= 4
SIGNOFF     ?= signoff
CONFIG       = signoff/gme.toml
SIGNOFF_OUT  = $(PROJECT_DIR)/build/signoff

# Release 1.1, the start of the ECO
RELEASE_1_1         = 52f2facc5e3b2a0eb1221558343055a39dd51a24
RELEASE_1_1_DIR     = $(PROJECT_DIR)/build/release_1_1
RELEASE_1_1_RESULTS = $(RELEASE_1_1_DIR)/build/flow/lanes_4/results/ihp-sg13g2/gme/base
RELEASE_1_1_CHECKED = $(RELEASE_1_1_DIR)/checked.md5

include tools/tools.mk
include tools/signoff.mk

.PHONY: all ci cases bench mutants early release-1.1 frozen signoff clean

all: ci

# -----------------------------------------------------------------------------
# Reference model and cases
# -----------------------------------------------------------------------------

# The cases are committed; this target rebuilds them from the generator.
cases:
	python3 model/gen_cases.py --lanes $(LANES)

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# -----------------------------------------------------------------------------
# Layout checks before routing
# -----------------------------------------------------------------------------

early: defs
	$(SIGNOFF) run $(CONFIG) --early $(BASE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# -----------------------------------------------------------------------------
# Release 1.1
# -----------------------------------------------------------------------------

# Release 1.1 is rebuilt from its own commit, in a checkout of its own under
# build/, and its routed netlist and DEF must match the release's checksums.
# The sub-make gets none of this make's settings.
release-1.1: $(RELEASE_1_1_CHECKED)

$(RELEASE_1_1_CHECKED): FORCE
	git -C $(PROJECT_DIR) cat-file -e $(RELEASE_1_1)^{commit} \
	  || { echo "release 1.1 ($(RELEASE_1_1)) is not in this clone's history"; exit 1; }
	if [ "$$(cat $(RELEASE_1_1_DIR)/commit 2>/dev/null)" != "$(RELEASE_1_1)" ]; then \
	  rm -rf $(RELEASE_1_1_DIR) && mkdir -p $(RELEASE_1_1_DIR)/build && \
	  git -C $(PROJECT_DIR) archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR) && \
	  echo $(RELEASE_1_1) > $(RELEASE_1_1_DIR)/commit; \
	fi
	cd $(RELEASE_1_1_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make finish > $(RELEASE_1_1_DIR)/make.log 2>&1 \
	  || { tail -n 20 $(RELEASE_1_1_DIR)/make.log; exit 1; }
	cd $(RELEASE_1_1_RESULTS) && md5sum -c $(PROJECT_DIR)/eco/release_1_1.md5
	cd $(RELEASE_1_1_RESULTS) && md5sum 6_final.v 6_final.def > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The project's own checks of the layout and the netlists
LAYOUT_CHECKS = check-chains check-route equivalence reset-x netlist-bist scan-shift clock-check fill-timing

# The ECO's layout against release 1.1, as sign-off judges it
frozen: eco
	$(SIGNOFF) run $(CONFIG) --only frozen --out $(SIGNOFF_OUT)/frozen

CI_STEPS = tools-check bench mutants eco frozen $(LAYOUT_CHECKS)

# make stops at the first failing step, so reaching the end means all passed.
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--release makes the same run the release run. The clock is
# checked on the routed layout with its extracted wires.
SIGNOFF_FLAGS ?=

# The density deck and the long bench run take less than the sign-off run,
# so they run beside it, and any of them failing fails the target.
signoff: synth eco views $(LAYOUT_CHECKS)
	mkdir -p $(CHECK_DIR)
	($(density_check)) > $(CHECK_DIR)/density.make.log 2>&1 & density=$$!; \
	($(long_bench_check)) > $(CHECK_DIR)/bench_long.make.log 2>&1 & long=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	wait $$density || { tail -n 20 $(CHECK_DIR)/density.make.log; status=1; }; \
	wait $$long || { tail -n 20 $(CHECK_DIR)/bench_long.make.log; status=1; }; \
	grep -E "^(DENSITY|FAIL|PENDING)" $(CHECK_DIR)/density.make.log; \
	tail -n 1 $(CHECK_DIR)/bench_long.make.log; \
	exit $$status

clean:
	rm -rf $(PROJECT_DIR)/build/signoff $(PROJECT_DIR)/build/flow
