# =============================================================================
# eco.mk    Metal-only ECO stage on release 1.3's routed database
# =============================================================================

# Included after tools.mk, signoff.mk and eco/sources.mk. The stage reads
# release 1.3's final database, which make finish rebuilds as the variant
# base, and writes the variant eco.
ECO_RESULTS    = $(FLOW_DIR)/results/ihp-sg13g2/gme/eco
ECO_REPORTS    = $(FLOW_DIR)/reports/ihp-sg13g2/gme/eco
ECO_WORK       = $(FLOW_DIR)/eco
ECO_SYNTH_DIR  = $(PROJECT_DIR)/build/eco/synth
ECO_RTL_FILES  = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_LIBERTY    = $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_LAYERS     = Metal1-Metal4
ECO_INPUT_FILES = $(wildcard $(PROJECT_DIR)/flow/eco_*.tcl) \
                  $(PROJECT_DIR)/scripts/eco_nets.py $(PROJECT_DIR)/scripts/eco_splice.py $(PROJECT_DIR)/scripts/eco_blocked.py \
                  $(PROJECT_DIR)/scripts/spare_cells.py $(PROJECT_DIR)/scripts/check_floorplan.py \
                  $(PROJECT_DIR)/tools/eco.mk $(PROJECT_DIR)/releases/release_1_3.md5

.PHONY: release-1.3 release-1.3-checksums eco-synth eco eco-netlist-equivalence eco-checks eco-picture

# -----------------------------------------------------------------------------
# Release 1.3
# -----------------------------------------------------------------------------

# The checkout's own RTL and layout scripts rebuild release 1.3. Its final
# netlist and DEF must match the checksums, which the second target wrote.
release-1.3: finish
	cd $(BASE_RESULTS) && md5sum -c $(PROJECT_DIR)/releases/release_1_3.md5

release-1.3-checksums: finish
	cd $(BASE_RESULTS) && md5sum 6_final.v 6_final.def > $(PROJECT_DIR)/releases/release_1_3.md5

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# Sign-off's equivalence check compares the ECO's netlist with this one.
$(ECO_SYNTH_DIR)/gme.v: $(ECO_SRC)/inputs.sha $(PROJECT_DIR)/tools/synthesis.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(PROJECT_DIR) && $(SYNTHESIS) tools/synthesis.tcl $(LANES) $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synthesis.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synthesis.log; exit 1; }

eco-synth: eco-sources
	$(MAKE) -f $(PROJECT_DIR)/Makefile $(ECO_SYNTH_DIR)/gme.v

# -----------------------------------------------------------------------------
# ECO stage
# -----------------------------------------------------------------------------

$(ECO_WORK)/inputs.sha: FORCE
	mkdir -p $(ECO_WORK)
	cat $(ECO_INPUT_FILES) | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# Nets by function, spares and connections, routing of the touched nets
# over the held layout, the splice, and the fill cleared around the new
# wires. The flow's last stage then writes the final views of the variant.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/inputs.sha $(BASE_RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_DIR)/logs/ihp-sg13g2/gme/eco $(FLOW_DIR)/objects/ihp-sg13g2/gme/eco
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cd $(BASE_RESULTS) && md5sum -c --quiet $(PROJECT_DIR)/releases/release_1_3.md5
	cd $(PROJECT_DIR) && python3 scripts/eco_nets.py --netlist $(BASE_RESULTS)/6_final.v --liberty $(ECO_LIBERTY) \
	  --out $(ECO_WORK)/nets.tsv
	rm -f $(ECO_WORK)/excluded.txt
	for round in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  (cd $(PROJECT_DIR) && START_DATABASE=$(BASE_RESULTS)/6_final.odb START_DEF=$(BASE_RESULTS)/6_final.def \
	    ECO_NET_TABLE=$(ECO_WORK)/nets.tsv SPARE_REQUESTS=$(ECO_WORK)/requests.txt ECO_NETS=$(ECO_WORK)/nets.txt \
	    SPARES_USED=$(ECO_RESULTS)/spares_used.csv ECO_REPORT=$(ECO_REPORTS)/eco_connections.rpt \
	    PATCHED_DEF=$(ECO_WORK)/patched.def PROJECT_DIR=$(PROJECT_DIR) SLOW_LIB_FILES="$(LIBS_slow)" \
	    START_SDC=$(BASE_RESULTS)/6_final.sdc START_SPEF=$(BASE_RESULTS)/6_final.spef \
	    SPARE_EXCLUDE=$(ECO_WORK)/excluded.txt REGISTER_MAP=$(ECO_RESULTS)/register_map.txt \
	    $(LAYOUT) -threads 8 -exit flow/eco_status.tcl > $(ECO_WORK)/status.log 2>&1) \
	    || { tail -n 20 $(ECO_WORK)/status.log; exit 1; }; \
	  (cd $(PROJECT_DIR) && PATCHED_DEF=$(ECO_WORK)/patched.def ECO_NETS=$(ECO_WORK)/nets.txt ECO_LAYERS=$(ECO_LAYERS) \
	    DRC_REPORT=$(ECO_REPORTS)/5_route_drc.rpt ROUTED_DEF=$(ECO_WORK)/routed.def \
	    $(LAYOUT) -threads 8 -exit flow/eco_route.tcl > $(ECO_WORK)/route.log 2>&1); \
	  grep -q "Number of violations = 0\.$$" $(ECO_WORK)/route.log && test -f $(ECO_WORK)/routed.def \
	    && [ "$$(grep "Number of violations" $(ECO_WORK)/route.log | tail -n 1 | grep -c "= 0\.")" = 1 ] && break; \
	  blocked=$$(cd $(PROJECT_DIR) && python3 scripts/eco_blocked.py --log $(ECO_WORK)/route.log \
	    --drc $(ECO_REPORTS)/5_route_drc.rpt --spares-used $(ECO_RESULTS)/spares_used.csv); \
	  [ -n "$$blocked" ] || { tail -n 20 $(ECO_WORK)/route.log; exit 1; }; \
	  echo "round $$round: router could not close on" $$blocked; \
	  echo "$$blocked" >> $(ECO_WORK)/excluded.txt; \
	  [ $$round -lt 12 ] || { echo "spares still shut in after twelve rounds"; exit 1; }; \
	done
	cd $(PROJECT_DIR) && python3 scripts/eco_splice.py --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def \
	  --nets $(ECO_WORK)/nets.txt --out $(ECO_WORK)/spliced.def
	cd $(PROJECT_DIR) && SPLICED_DEF=$(ECO_WORK)/spliced.def ECO_NETS=$(ECO_WORK)/nets.txt \
	  FILLED_DATABASE=$(ECO_RESULTS)/6_1_fill.odb \
	  $(LAYOUT) -threads 8 -exit flow/eco_fill.tcl > $(ECO_WORK)/fill.log 2>&1 \
	  || { tail -n 20 $(ECO_WORK)/fill.log; exit 1; }
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	grep -E "^(held|removed|fill removed|[0-9]+ nets touched)" $(ECO_WORK)/*.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cd $(PROJECT_DIR) && $(LAYOUT_FLOW) FLOW_VARIANT=eco do-6_report do-gds

eco: release-1.3 $(ECO_RESULTS)/6_final.gds

# The project's checks on the ECO's layout and netlists, with the patched
# RTL and benches
ECO_CHECK_SETTINGS = VARIANT=eco SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
                     TB_DIR=$(ECO_SRC)/tb DESIGN_JSON=eco/design.json \
                     BENCH_PLUSARGS=+cases=$(ECO_SRC)/tests/cases CHECK_DIR=$(PROJECT_DIR)/build/signoff_tools/eco \
                     SPARES_USED=$(ECO_RESULTS)/spares_used.csv EQUIVALENCE_MAP=$(ECO_RESULTS)/register_map.txt \
                     EQUIVALENCE_RESET="rst_n: 0, tp_rst_n: 0"

# The project's equivalence job gives no verdict on the ECO's netlist
# (signoff/pending), so a netlist-to-netlist proof against the patched RTL's
# synthesis stands in for it here. The dropped-write flag is set from the
# counter's enable, which holds only below saturation, so the proof takes
# the invariant that the flag is set exactly while the counter is not zero,
# and proves it too.
ECO_PROOF_DIR = $(PROJECT_DIR)/build/signoff_tools/eco/netlist_equivalence

eco-netlist-equivalence: eco eco-synth
	rm -rf $(ECO_PROOF_DIR)
	mkdir -p $(dir $(ECO_PROOF_DIR))
	cd $(PROJECT_DIR) && python3 scripts/netlist_equivalence.py --reference $(ECO_SYNTH_DIR)/gme.v \
	  --implementation $(ECO_RESULTS)/6_final.v --register-map $(ECO_RESULTS)/register_map.txt \
	  --liberty $(ECO_LIBERTY) \
	  $(foreach macro,$(KIT_MACROS),--macro-liberty $(KIT_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
	  --invariant u_regs.dropped_seen=u_regs.dropped_writes --output $(ECO_PROOF_DIR) \
	  > $(ECO_PROOF_DIR).log 2>&1; status=$$?; tail -n 1 $(ECO_PROOF_DIR).log; exit $$status

eco-checks: eco eco-synth
	$(MAKE) -f $(PROJECT_DIR)/Makefile $(ECO_CHECK_SETTINGS) -o finish -o synth \
	  check-chains check-route reset-x netlist-bist scan-shift clock-check fill-timing
	$(MAKE) -f $(PROJECT_DIR)/Makefile eco-netlist-equivalence

# The ECO's region with the spares in use and the rerouted nets
eco-picture: eco
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(ECO_REPORTS)/eco_region.png \
	  ECO_SPARES=$(ECO_RESULTS)/spares_used.csv ECO_NETS=$(ECO_WORK)/nets.txt RESOLUTION=0.5 \
	  $(PICTURES) -no_splash -exit flow/eco_picture.tcl > $(ECO_REPORTS)/eco_region.png.log 2>&1
