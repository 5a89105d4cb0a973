# =============================================================================
# sources.mk    Patched copy of the RTL, benches and cases
# =============================================================================

# Included by the project's Makefile, which sets PROJECT_DIR. The changes
# since the RTL freeze are patches on a copy of rtl/, tb/ and tests/cases/
# under build/eco/src/, so that the frozen sources stay as they are.
SIGNOFF     ?= signoff
ECO_DIR      = $(PROJECT_DIR)/build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_REVISION = 2
LANES       ?= 4

# The RTL first, then the bench, then any other patch in name order
ECO_PATCHES = eco/rtl.patch eco/bench.patch \
              $(filter-out eco/rtl.patch eco/bench.patch,$(sort $(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/eco/*.patch))))

ECO_INPUTS = $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*) \
               $(wildcard $(PROJECT_DIR)/tb/*.sv) $(wildcard $(PROJECT_DIR)/tb/models/*) \
               $(wildcard $(PROJECT_DIR)/tests/cases/*/*))) \
             $(ECO_PATCHES) model/gme_model.py model/gen_cases.py eco/sources.mk

.PHONY: eco-sources eco-force

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The stamp holds each input's name and content, and changes only when
# they do, so the copy is rebuilt for new content and not for a new date.
$(ECO_DIR)/inputs.sha: eco-force
	mkdir -p $(ECO_DIR)
	cd $(PROJECT_DIR) && sha256sum $(ECO_INPUTS) | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# The copy is built beside the old one and replaces it only when every
# patch has applied without fuzz and every case has been written. A patch
# that leaves a reject exits non-zero and stops the build. Every case ends
# with a read of ID, so all of them are written again at the revision.
$(ECO_SRC)/inputs.sha: $(ECO_DIR)/inputs.sha
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new/tests
	cd $(PROJECT_DIR) && cp -r rtl tb $(ECO_DIR)/src.new/
	cd $(PROJECT_DIR) && cp -r tests/cases $(ECO_DIR)/src.new/tests/
	cd $(PROJECT_DIR) && for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_DIR)/src.new -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "$$patch does not apply without fuzz"; exit 1; }; \
	done
	cd $(PROJECT_DIR) && python3 model/gen_cases.py --lanes $(LANES) --revision $(ECO_REVISION) \
	  --out $(ECO_DIR)/src.new/tests/cases > $(ECO_DIR)/cases.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/cases.log; exit 1; }
	cp $< $(ECO_DIR)/src.new/inputs.sha
	rm -rf $(ECO_SRC)
	mv $(ECO_DIR)/src.new $(ECO_SRC)

eco-sources: $(ECO_SRC)/inputs.sha

eco-force:
