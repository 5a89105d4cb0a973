# =============================================================================
# Makefile    Build, check and sign off the motion estimator
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANES       ?= 4
SIGNOFF     ?= signoff
CONFIG       = signoff/gme.toml
SIGNOFF_OUT  = $(PROJECT_DIR)/build/signoff

# Earlier releases, each rebuilt from its own commit and checked against its
# checksums. Release 1.2 is the header ECO on release 1.1.
RELEASE_1_1         = 52f2facc5e3b2a0eb1221558343055a39dd51a24
RELEASE_1_1_DIR     = $(PROJECT_DIR)/build/release_1_1
RELEASE_1_1_RESULTS = $(RELEASE_1_1_DIR)/build/flow/lanes_4/results/ihp-sg13g2/gme/base
RELEASE_1_2         = a66cbb45fc06cfec6e4df5b9f427a25e7409dadb
RELEASE_1_2_DIR     = $(PROJECT_DIR)/build/release_1_2
RELEASE_1_2_RESULTS = $(RELEASE_1_2_DIR)/build/flow/lanes_4/results/ihp-sg13g2/gme/eco

# The delivered RTL and benches are rtl/ and tb/ with the patches in eco/,
# applied to a copy (eco/sources.mk). The layout, the project's checks and
# sign-off all take that copy.
RTL_FILES      = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
TB_DIR         = $(ECO_SRC)/tb
DESIGN_JSON    = eco/design.json
BENCH_PLUSARGS = +cases=$(ECO_SRC)/tests/cases
VIRUS_CASES    = $(ECO_SRC)/tests/cases

include eco/sources.mk
include tools/tools.mk
include tools/signoff.mk

$(SYNTH_DIR)/inputs.sha: $(ECO_SRC)/inputs.sha

.PHONY: all ci cases bench mutants early release-1.1 release-1.2 frozen signoff signoff-run clean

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

bench: eco-sources
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants: eco-sources
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# -----------------------------------------------------------------------------
# Layout checks before routing
# -----------------------------------------------------------------------------

early: defs
	$(SIGNOFF) run $(CONFIG) --early $(BASE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# -----------------------------------------------------------------------------
# Earlier releases
# -----------------------------------------------------------------------------

# Each release is rebuilt in a clone of its own commit under build/, by that
# commit's own make target, and its final netlist and DEF must match the
# checksums in releases/. The sub-make gets none of this make's settings.
# These rebuilds stay out of CI.
define rebuild_release
git -C $(PROJECT_DIR) cat-file -e $(1)^{commit} \
  || { echo "commit $(1) is not in this clone's history"; exit 1; }
if [ "$$(git -C $(2) rev-parse HEAD 2>/dev/null)" != "$(1)" ]; then \
  rm -rf $(2) && git clone -q --no-checkout $(PROJECT_DIR) $(2) && \
  git -C $(2) checkout -q $(1) && mkdir -p $(2)/build; \
fi
cd $(2) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES make $(3) > $(2)/make.log 2>&1 \
  || { tail -n 20 $(2)/make.log; exit 1; }
cd $(4) && md5sum -c $(PROJECT_DIR)/releases/$(5).md5
endef

release-1.1:
	$(call rebuild_release,$(RELEASE_1_1),$(RELEASE_1_1_DIR),finish,$(RELEASE_1_1_RESULTS),release_1_1)

release-1.2:
	$(call rebuild_release,$(RELEASE_1_2),$(RELEASE_1_2_DIR),eco,$(RELEASE_1_2_RESULTS),release_1_2)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The project's own checks of the layout and the netlists
LAYOUT_CHECKS = check-chains check-route equivalence reset-x netlist-bist scan-shift clock-check fill-timing

# Pins and outline against release 1.2, as sign-off judges them
frozen: release-1.2 finish
	$(SIGNOFF) run $(CONFIG) --only frozen --out $(SIGNOFF_OUT)/frozen

CI_STEPS = tools-check bench mutants finish check-floorplan $(LAYOUT_CHECKS)

# make stops at the first failing step, so reaching the end means all passed.
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--release makes the same run the release run. The clock is
# checked on the routed layout with its extracted wires.
SIGNOFF_FLAGS ?=
SIGNOFF_NAME  ?= full

# The density deck and the long bench run take less than the sign-off run,
# so they run beside it, and any of them failing fails the target.
signoff-run:
	mkdir -p $(CHECK_DIR)
	($(density_check)) > $(CHECK_DIR)/density.make.log 2>&1 & density=$$!; \
	($(long_bench_check)) > $(CHECK_DIR)/bench_long.make.log 2>&1 & long=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME); status=$$?; \
	wait $$density || { tail -n 20 $(CHECK_DIR)/density.make.log; status=1; }; \
	wait $$long || { tail -n 20 $(CHECK_DIR)/bench_long.make.log; status=1; }; \
	grep -E "^(DENSITY|FAIL|PENDING)" $(CHECK_DIR)/density.make.log; \
	tail -n 1 $(CHECK_DIR)/bench_long.make.log; \
	exit $$status

signoff: release-1.2 synth finish views check-floorplan $(LAYOUT_CHECKS)
	$(MAKE) -f $(PROJECT_DIR)/Makefile SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" signoff-run

clean:
	rm -rf $(PROJECT_DIR)/build/signoff $(PROJECT_DIR)/build/flow
