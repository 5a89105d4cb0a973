# =============================================================================
# tools.mk    Synthesis and layout commands of the team's tools
# =============================================================================

# Included by the project's Makefile, or run alone as make -f tools/tools.mk.
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANES       ?= 4
RUN         ?= lanes_$(LANES)
RTL_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

# The stages from synthesis to routing write the variant base, which the
# checks judge unless VARIANT names another.
VARIANT     ?= base
SPARES_USED ?=
FLOW_DIR     = $(PROJECT_DIR)/build/flow/$(RUN)
SYNTH_DIR    = $(FLOW_DIR)/synth
BASE_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/gme/base
BASE_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/gme/base
RESULTS_DIR  = $(FLOW_DIR)/results/ihp-sg13g2/gme/$(VARIANT)
REPORTS_DIR  = $(FLOW_DIR)/reports/ihp-sg13g2/gme/$(VARIANT)

SYNTHESIS = gatesyn
LAYOUT    = /usr/local/bin/laypnr
PICTURES  = openroad

# The stock flow with the team's layout tool and the synthesized netlist. It
# would redo every stage on each call, since its own synthesis step leaves no
# result behind, so the netlist is handed over here and marked as old. The
# platform sets its own fill rules over any design setting, so the project's
# rules are given on the command line.
LAYOUT_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
                PROJECT_DIR=$(PROJECT_DIR) LANES=$(LANES) \
                WORK_HOME=$(FLOW_DIR) \
                OPENROAD_EXE=$(LAYOUT) \
                SYNTH_NETLIST_FILES=$(SYNTH_DIR)/gme.v \
                FILL_CONFIG=$(PROJECT_DIR)/flow/fill.json \
                -o $(BASE_RESULTS)/1_2_yosys.v -o $(BASE_RESULTS)/1_2_yosys.sdc

.PHONY: tools-check synth floorplan place cts route finish defs picture routed-picture spare-picture congestion-picture check-floorplan \
        check-chains clock-check scan-shift net-crossings layout-clean FORCE

# -----------------------------------------------------------------------------
# Tools of the machine image
# -----------------------------------------------------------------------------

tools-check:
	for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp changes only when the content of its inputs does, so a stage is
# redone for a new input and not for a new date. The ECO's scripts are not
# inputs of the layout that they start from.
SYNTH_INPUTS  = $(RTL_FILES) $(PROJECT_DIR)/tools/synthesis.tcl $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
LAYOUT_INPUTS = $(filter-out $(PROJECT_DIR)/flow/eco_%,$(wildcard $(PROJECT_DIR)/flow/*.tcl)) \
                $(wildcard $(PROJECT_DIR)/flow/*.sdc) $(PROJECT_DIR)/flow/config.mk \
                $(PROJECT_DIR)/flow/fill.json \
                $(wildcard $(PROJECT_DIR)/constraints/*.sdc) $(PROJECT_DIR)/tools/tools.mk

$(SYNTH_DIR)/inputs.sha: FORCE
	mkdir -p $(SYNTH_DIR)
	cat $(SYNTH_INPUTS) | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(FLOW_DIR)/layout_inputs.sha: FORCE
	mkdir -p $(FLOW_DIR)
	cat $(LAYOUT_INPUTS) | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(SYNTH_DIR)/gme.v: $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_DIR) && $(SYNTHESIS) tools/synthesis.tcl $(LANES) $(SYNTH_DIR) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synthesis.log 2>&1

synth: $(SYNTH_DIR)/gme.v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# A new netlist or new layout settings start the layout afresh.
$(BASE_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/gme.v $(FLOW_DIR)/layout_inputs.sha
	rm -rf $(FLOW_DIR)/*/ihp-sg13g2/gme/base
	mkdir -p $(BASE_RESULTS)
	cp $(PROJECT_DIR)/flow/layout.sdc $(BASE_RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_DIR)/gme.v $@

floorplan: $(BASE_RESULTS)/1_2_yosys.v
	cd $(PROJECT_DIR) && $(LAYOUT_FLOW) floorplan

place: $(BASE_RESULTS)/1_2_yosys.v
	cd $(PROJECT_DIR) && $(LAYOUT_FLOW) place

# The clock tree is checked as soon as it stands, so that routing and every
# later stage wait for it.
cts: $(BASE_RESULTS)/1_2_yosys.v
	cd $(PROJECT_DIR) && $(LAYOUT_FLOW) cts
	$(call check_clock_tree,4_cts,$(BASE_RESULTS),$(BASE_REPORTS))

route: cts
	cd $(PROJECT_DIR) && $(LAYOUT_FLOW) route

finish: route
	cd $(PROJECT_DIR) && $(LAYOUT_FLOW) finish

# DEF of each saved stage, beside its database.
STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
         3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place 4_cts 5_route 6_final

defs:
	for stage in $(STAGES); do \
	  database=$(BASE_RESULTS)/$$stage.odb; def=$(BASE_RESULTS)/$$stage.def; \
	  if [ -f $$database ] && [ ! $$def -nt $$database ]; then \
	    (cd $(PROJECT_DIR) && DATABASE=$$database DEF=$$def $(LAYOUT) -exit flow/write_def.tcl > $$def.log 2>&1) || exit 1; \
	  fi; \
	done

# OpenROAD draws the placed and the routed DEF, since the layout tool draws
# no pictures.
picture: defs
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(BASE_RESULTS)/3_place.def PICTURE=$(BASE_REPORTS)/placement.png \
	  $(PICTURES) -no_splash -exit flow/picture.tcl > $(BASE_REPORTS)/placement.png.log 2>&1

routed-picture: finish
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(RESULTS_DIR)/6_final.def PICTURE=$(REPORTS_DIR)/routing.png ROUTING=1 \
	  $(PICTURES) -no_splash -exit flow/picture.tcl > $(REPORTS_DIR)/routing.png.log 2>&1

# Spare clusters marked on the routed layout, for the next metal-only change
spare-picture: finish
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(RESULTS_DIR)/6_final.def PICTURE=$(REPORTS_DIR)/spares.png SPARES=1 RESOLUTION=3.0 \
	  $(PICTURES) -no_splash -exit flow/picture.tcl > $(REPORTS_DIR)/spares.png.log 2>&1

# Global-route congestion of the tree stage, drawn over the cells
congestion-picture: defs
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen DEF=$(BASE_RESULTS)/4_cts.def PICTURE=$(BASE_REPORTS)/congestion.png CONGESTION=$(BASE_REPORTS)/congestion.rpt RESOLUTION=4.0 \
	  $(PICTURES) -no_splash -exit flow/picture.tcl > $(BASE_REPORTS)/congestion.png.log 2>&1

# Signal nets crossing each cut line along the length, with the units of the
# nets at the lines in CUTS
CROSSINGS_STAGE ?= 4_cts
CUTS            ?=

net-crossings:
	cd $(PROJECT_DIR) && DATABASE=$(BASE_RESULTS)/$(CROSSINGS_STAGE).odb CUTS="$(CUTS)" \
	  $(LAYOUT) -exit scripts/net_crossings.tcl > $(BASE_REPORTS)/net_crossings_$(CROSSINGS_STAGE).rpt 2>&1

check-floorplan: defs
	cd $(PROJECT_DIR) && python3 scripts/check_floorplan.py --def $(BASE_RESULTS)/3_place.def \
	  --config flow/config.mk --lanes $(LANES)

# The chains again on the routed layout, after hold repair and the router.
check-chains: finish
	cd $(PROJECT_DIR) && python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/6_final.def \
	  --config flow/config.mk --lanes $(LANES) $(if $(SPARES_USED),--spares-used $(SPARES_USED))

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Skew and insertion delay of clk over registers and macro clock pins, one
# corner a session: on the routed layout with its extracted wires, or after
# the tree with placement wires (CLOCK_STAGE=4_cts, of the variant base).
CLOCK_STAGE   ?= 6_final
CLOCK_CORNERS  = slow typ fast

define check_clock_tree
status=0; \
for corner in $(CLOCK_CORNERS); do \
  log=$(3)/clock_skew_$(1)_$$corner.log; \
  (cd $(PROJECT_DIR) && CORNER=$$corner DATABASE=$(2)/$(1).odb SDC=flow/layout.sdc \
    SPEF=$(if $(filter 6_final,$(1)),$(2)/6_final.spef) REPORT=$(3)/clock_skew_$(1)_$$corner.rpt \
    $(LAYOUT) -threads 8 -exit scripts/clock_skew.tcl > $$log 2>&1); \
  result=$$?; grep -E "^(ok|FAIL|corner)" $$log; \
  [ $$result -eq 0 ] || status=1; \
done; \
exit $$status
endef

clock-check:
	$(call check_clock_tree,$(CLOCK_STAGE),$(if $(filter 4_cts,$(CLOCK_STAGE)),$(BASE_RESULTS),$(RESULTS_DIR)),$(if $(filter 4_cts,$(CLOCK_STAGE)),$(BASE_REPORTS),$(REPORTS_DIR)))

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# The simulator runs the final netlist with the kit's cell and SRAM models,
# without their zero path delays, and shifts a pattern through every chain.
# The bench is told how many scan flip-flops the netlist holds.
SIMULATOR    = poppy
SCAN_NETLIST ?= $(RESULTS_DIR)/6_final.v
SCAN_LOG     ?= $(FLOW_DIR)/scan_shift.log
CELL_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACROS        = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

scan-shift:
	cd $(PROJECT_DIR) && $(SIMULATOR) sim -nospecify --threads 8 --top scan_shift_tb \
	  tb/scan_shift_tb.sv $(SCAN_NETLIST) \
	  -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
	  $(foreach macro,$(MACROS),-v $(SRAM_MODELS)/$(macro).v) \
	  -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  +flops=$$(grep -c '^ *sg13g2_sdfrbp' $(SCAN_NETLIST)) > $(SCAN_LOG) 2>&1; \
	status=$$?; grep "scan shift" $(SCAN_LOG); exit $$status

layout-clean:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
