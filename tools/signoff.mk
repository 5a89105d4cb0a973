# =============================================================================
# signoff.mk    Equivalence, route check, views and netlist simulations
# =============================================================================

# Included after tools.mk, whose folders and tool names it uses.
EQUIVALENCE = eqcheck
SIMULATOR   = poppy

CHECK_DIR = $(PROJECT_DIR)/build/signoff_tools/$(RUN)
VIEWS_DIR = $(PROJECT_DIR)/build/views

# Threads of each tool run, kept low so that a sign-off run fits beside it.
CHECK_THREADS = 6

.PHONY: routed-netlist equivalence check-route views reset-x netlist-bist bench-long fill-timing density virus-toggles

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

KIT_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LIB_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_MACROS   = RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_256x16_c2_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist
RCX_RULES    = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Cell library first, since it sets the units.
LIBS_slow    = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,$(KIT_MACROS),$(KIT_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
LIBS_typical = $(KIT_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach macro,$(KIT_MACROS),$(KIT_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
LIBS_fast    = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(foreach macro,$(KIT_MACROS),$(KIT_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# The label macro's own model, as sign-off uses it.
SIM_MODELS = $(KIT_CELL_DIR)/verilog/sg13g2_udp.v \
             $(KIT_CELL_DIR)/verilog/sg13g2_stdcell.v \
             $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(PROJECT_DIR)/tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv

# -----------------------------------------------------------------------------
# Last netlist of the layout
# -----------------------------------------------------------------------------

# The final netlist once the flow has finished, else one written from the
# routed database, because routing alone writes none.
ROUTED_NETLIST = $(CHECK_DIR)/routed.v

routed-netlist:
	mkdir -p $(CHECK_DIR)
	if [ -f $(RESULTS_DIR)/6_final.v ] && [ $(RESULTS_DIR)/6_final.v -nt $(RESULTS_DIR)/5_route.odb ]; then \
	  cp $(RESULTS_DIR)/6_final.v $(ROUTED_NETLIST); \
	elif [ -f $(RESULTS_DIR)/5_route.odb ]; then \
	  cd $(PROJECT_DIR) && DATABASE=$(RESULTS_DIR)/5_route.odb NETLIST=$(ROUTED_NETLIST) \
	    $(LAYOUT) -threads $(CHECK_THREADS) -exit tools/write_netlist.tcl > $(ROUTED_NETLIST).log 2>&1 \
	    || { tail -n 20 $(ROUTED_NETLIST).log; exit 1; }; \
	else \
	  echo "no routed database in $(RESULTS_DIR)"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The scan outputs leave the reference and a copy of the netlist, since the
# chains drive them in the layout alone. The tool refuses a path through a
# link, such as build/, and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below.
EQUIVALENCE_NETLIST ?= $(ROUTED_NETLIST)

# An ECO's flip-flops are spares under other names. The copy of the netlist
# gives them their RTL registers' names from EQUIVALENCE_MAP, and the job
# compares from the resets in EQUIVALENCE_RESET.
EQUIVALENCE_MAP     ?=
EQUIVALENCE_RESET   ?=
EQUIVALENCE_DIR      = $(CHECK_DIR)/equivalence

equivalence: $(if $(filter $(ROUTED_NETLIST),$(EQUIVALENCE_NETLIST)),routed-netlist)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cd $(PROJECT_DIR) && $(SYNTHESIS) ref --top gme -G LANES=$(LANES) \
	  $(foreach library,$(LIBS_slow),--lib $(library)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/inputs/ref.findings --threads $(CHECK_THREADS) \
	  -o $(EQUIVALENCE_DIR)/inputs/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/remove_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/gme.v \
	  --top gme --port scan_out $(if $(EQUIVALENCE_MAP),--rename $(EQUIVALENCE_MAP))
	sed -e 's|@PLATFORM_LIB@|$(KIT_LIB_DIR)|g' -e 's|@SRAM_LIB@|$(KIT_SRAM_DIR)/lib|g' \
	  $(PROJECT_DIR)/tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	[ -z "$(EQUIVALENCE_RESET)" ] || printf 'reset: {%s}\nreset_cycles: 4\n' "$(EQUIVALENCE_RESET)" >> $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log || tail -n 20 run.log; \
	  echo "equivalence exit $$status"; exit $$status

# -----------------------------------------------------------------------------
# Route check
# -----------------------------------------------------------------------------

ROUTE_CHECK_DIR = $(CHECK_DIR)/route

# The route check times the layout from its DEF in OpenROAD, whose
# extraction matches sign-off's.
TIMER = openroad

# The constraints that the flow itself read, as copied into its results.
ROUTE_SDC      ?= $(RESULTS_DIR)/1_2_yosys.sdc
ROUTE_DRC      ?= $(REPORTS_DIR)/5_route_drc.rpt
PENDING        ?= signoff/pending

check-route:
	mkdir -p $(ROUTE_CHECK_DIR)
	database=$(RESULTS_DIR)/5_route.odb; \
	if [ -f $(RESULTS_DIR)/6_final.odb ] && [ $(RESULTS_DIR)/6_final.odb -nt $$database ]; then \
	  database=$(RESULTS_DIR)/6_final.odb; \
	fi; \
	database=$${ROUTE_DATABASE:-$$database}; \
	test -f $$database || { echo "no routed database in $(RESULTS_DIR)"; exit 1; }; \
	cd $(PROJECT_DIR) && DATABASE=$$database SDC_FILE=$(ROUTE_SDC) \
	  SLOW_LIB_FILES="$(LIBS_slow)" FAST_LIB_FILES="$(LIBS_fast)" DEF_FILE=$(ROUTE_CHECK_DIR)/routed.def \
	  $(LAYOUT) -threads $(CHECK_THREADS) -exit scripts/route_facts.tcl > $(ROUTE_CHECK_DIR)/facts.log 2>&1 \
	  || { grep "^FAULT" $(ROUTE_CHECK_DIR)/facts.log | head -n 20; tail -n 5 $(ROUTE_CHECK_DIR)/facts.log; \
	       echo "ROUTE CHECK FAIL: the session on the database did not finish"; exit 1; }
	cd $(PROJECT_DIR) && SDC_FILE=$(ROUTE_SDC) DEF_FILE=$(ROUTE_CHECK_DIR)/routed.def \
	  SLOW_LIB_FILES="$(LIBS_slow)" FAST_LIB_FILES="$(LIBS_fast)" \
	  RCX_RULES=$(RCX_RULES) SPEF_FILE=$(ROUTE_CHECK_DIR)/routed.spef \
	  $(TIMER) -no_splash -threads $(CHECK_THREADS) -exit scripts/route_timing.tcl >> $(ROUTE_CHECK_DIR)/facts.log 2>&1 \
	  || { tail -n 5 $(ROUTE_CHECK_DIR)/facts.log; echo "ROUTE CHECK FAIL: the timing session did not finish"; exit 1; }
	cd $(PROJECT_DIR) && python3 scripts/check_route.py --facts $(ROUTE_CHECK_DIR)/facts.log \
	  --drc $(ROUTE_DRC) --pending $(PENDING)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# One session a corner. The LEF abstract and the netlist with supply pins
# come from the typical session. Capacitance scales as in sign-off.
VIEW_CORNERS      = slow typical fast
CAP_SCALE_slow    = 1.12
CAP_SCALE_typical = 1.0
CAP_SCALE_fast    = 0.88

# The constraints that the layout closed against. An ECO's variant keeps
# its start's, which the stage copies as 6_1_fill.sdc.
FINAL_SDC ?= $(RESULTS_DIR)/6_final.sdc

views:
	for file in $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.v $(FINAL_SDC); do \
	  test -f $$file || { echo "no $$file"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR) $(CHECK_DIR)/views
	cp $(RESULTS_DIR)/6_final.gds $(VIEWS_DIR)/gme.gds
	cp $(RESULTS_DIR)/6_final.v $(VIEWS_DIR)/gme.v
	cp $(FINAL_SDC) $(VIEWS_DIR)/gme.sdc
	grep -v '^set_driving_cell' $(FINAL_SDC) > $(CHECK_DIR)/views/gme_no_driver.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  cd $(PROJECT_DIR) && DATABASE=$(RESULTS_DIR)/6_final.odb VIEW_CORNER=$(corner) \
	    VIEW_LIB_FILES="$(LIBS_$(corner))" VIEW_SDC=$(CHECK_DIR)/views/gme_no_driver.sdc RCX_RULES=$(RCX_RULES) \
	    VIEW_SPEF=$(VIEWS_DIR)/gme_$(corner).spef VIEW_LIBERTY=$(VIEWS_DIR)/gme_$(corner).lib \
	    VIEW_CAP_SCALE=$(CAP_SCALE_$(corner)) \
	    VIEW_LEF=$(if $(filter typical,$(corner)),$(VIEWS_DIR)/gme.lef) \
	    VIEW_NETLIST_PG=$(if $(filter typical,$(corner)),$(VIEWS_DIR)/gme_pg.v) \
	    $(LAYOUT) -threads $(CHECK_THREADS) -exit scripts/write_views.tcl > $(CHECK_DIR)/views/$(corner).log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/views/$(corner).log; exit 1; }$(newline))
	ls -l $(VIEWS_DIR)

define newline


endef

# -----------------------------------------------------------------------------
# Timing with the metal fill
# -----------------------------------------------------------------------------

# Sign-off extracts the wires without the metal fill. The functional mode is
# timed at the slow and the fast corner with the fill extracted as grounded
# metal, which bounds its load, and without it, for the difference. One
# session each, from the layout's DEF, side by side; the check fails when a
# slack with the fill is negative or when the layout holds no fill. Paths
# through FILL_THROUGH, such as an ECO's new cells, are reported apart.
FILL_DIR      = $(CHECK_DIR)/fill
FILL_DEF     ?= $(RESULTS_DIR)/6_final.def
FILL_THROUGH ?=

fill-timing:
	test -f $(FILL_DEF) || { echo "no $(FILL_DEF)"; exit 1; }
	mkdir -p $(FILL_DIR)
	sessions=""; \
	for corner in slow fast; do \
	  for fill in none ground; do \
	    (cd $(PROJECT_DIR) && DEF_FILE=$(FILL_DEF) CORNER=$$corner FILL=$$fill RCX_RULES=$(RCX_RULES) THROUGH="$(FILL_THROUGH)" \
	      CAP_SCALE=$$(if [ $$corner = slow ]; then echo $(CAP_SCALE_slow); else echo $(CAP_SCALE_fast); fi) \
	      SPEF=$(FILL_DIR)/$${corner}_$$fill.spef REPORT=$(FILL_DIR)/$${corner}_$$fill.rpt \
	      $(TIMER) -no_splash -threads 2 -exit scripts/fill_timing.tcl > $(FILL_DIR)/$${corner}_$$fill.log 2>&1) & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	status=0; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in slow fast; do \
	  for fill in none ground; do \
	    log=$(FILL_DIR)/$${corner}_$$fill.log; \
	    grep -E "^(FAIL|corner)" $$log || { tail -n 20 $$log; status=1; }; \
	    grep -q "^corner" $$log || { echo "no slack in $$log"; status=1; }; \
	    [ -z "$(FILL_THROUGH)" ] || grep -q "^corner .* through" $$log || { echo "no slack through $(FILL_THROUGH) in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Density
# -----------------------------------------------------------------------------

# Sign-off runs no density rules, since the kit's deck takes the block for
# a whole chip and TopMetal2 belongs to the chip. The kit's density deck runs
# here on the final GDS, and every rule with a marker fails unless a row
# density_RULE of signoff/pending lists it.
DENSITY_DIR     = $(CHECK_DIR)/density
DENSITY_DECK    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_GDS    ?= $(RESULTS_DIR)/6_final.gds
DENSITY_THREADS = 4

define density_check
test -f $(DENSITY_GDS) || { echo "no $(DENSITY_GDS)"; exit 1; }; \
rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR) && \
{ klayout -b -r $(DENSITY_DECK) -rd input=$(DENSITY_GDS) -rd topcell=gme -rd threads=$(DENSITY_THREADS) \
    -rd report=$(DENSITY_DIR)/density.lyrdb -rd log=$(DENSITY_DIR)/density.log > $(DENSITY_DIR)/deck.log 2>&1 \
  || { tail -n 20 $(DENSITY_DIR)/deck.log; exit 1; }; } && \
cd $(PROJECT_DIR) && python3 scripts/check_density.py --lyrdb $(DENSITY_DIR)/density.lyrdb \
  --log $(DENSITY_DIR)/density.log --pending $(PENDING)
endef

density:
	$(density_check)

# -----------------------------------------------------------------------------
# Netlist simulations
# -----------------------------------------------------------------------------

SIM_DIR = $(CHECK_DIR)/sim

# Benches and plusargs of the sources under test; an ECO points them at its
# patched copy.
TB_DIR         ?= $(PROJECT_DIR)/tb
BENCH_PLUSARGS ?=
DESIGN_JSON    ?= design.json

# Both netlists from reset in four states, with every control output known.
RESET_X_NETLISTS ?= $(SYNTH_DIR)/gme.v $(ROUTED_NETLIST)

reset-x: synth routed-netlist
	mkdir -p $(SIM_DIR)
	for netlist in $(RESET_X_NETLISTS); do \
	  log=$(SIM_DIR)/reset_x_$$(basename $$netlist .v).log; \
	  (cd $(PROJECT_DIR) && $(SIMULATOR) sim --top gme_reset_tb -nospecify --threads $(CHECK_THREADS) --seed 1 \
	    $(SIM_MODELS) $$netlist $(TB_DIR)/gme_reset_tb.sv) > $$log 2>&1; \
	  status=$$?; echo "$$netlist: $$(tail -n 1 $$log)"; \
	  [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx "RESET X PASS" || { head -n 20 $$log; exit 1; }; \
	done

# The bench's run that saturates both halves of ERR_FRAME at the ports takes
# about 34 million cycles (24 minutes), too long for sign-off's bench list
# and for CI, so it runs here on the RTL, with the sources in design.json's
# order, and beside the sign-off run in make signoff.
LONG_BENCH_RUNS = err_saturation
DESIGN_FILES    = $(shell cd $(PROJECT_DIR) && python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

define long_bench_check
mkdir -p $(SIM_DIR); \
for test in $(LONG_BENCH_RUNS); do \
  log=$(SIM_DIR)/$$test.log; \
  (cd $(PROJECT_DIR) && $(SIMULATOR) sim --top gme_tb -nospecify --threads 4 --seed 1 \
    $(SIM_MODELS) $(DESIGN_FILES) $(TB_DIR)/gme_tb.sv +test=$$test $(BENCH_PLUSARGS)) > $$log 2>&1; \
  status=$$?; echo "$$test: $$(tail -n 1 $$log)"; \
  [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx "BENCH PASS" || exit 1; \
done
endef

bench-long:
	$(long_bench_check)

# Memory BIST of the bench on the final netlist, all 18 macros. The label
# macro's model takes a stuck bit through BIST_PLUSARGS, to see it fail.
BIST_PLUSARGS ?=

netlist-bist: routed-netlist
	mkdir -p $(SIM_DIR)
	(cd $(PROJECT_DIR) && $(SIMULATOR) sim --top gme_tb -nospecify --threads $(CHECK_THREADS) --seed 1 \
	  $(SIM_MODELS) $(ROUTED_NETLIST) $(TB_DIR)/gme_tb.sv +test=bist $(BENCH_PLUSARGS) $(BIST_PLUSARGS)) > $(SIM_DIR)/bist.log 2>&1; \
	status=$$?; tail -n 3 $(SIM_DIR)/bist.log; \
	[ $$status -eq 0 ] && tail -n 1 $(SIM_DIR)/bist.log | grep -qx "BENCH PASS"

# -----------------------------------------------------------------------------
# Virus activity
# -----------------------------------------------------------------------------

# The bench's virus run on the RTL with the whole design dumped, and the bit
# toggles of the lanes' prediction, the relabel costs and the field capture
# registers inside the power window that the run prints. VIRUS_CASES is the
# case folder, so that an older virus case can be measured the same way.
VIRUS_CASES ?= tests/cases
VIRUS_DIR   ?= $(PROJECT_DIR)/build/virus_toggles

virus-toggles:
	mkdir -p $(VIRUS_DIR)
	(cd $(PROJECT_DIR) && $(SIMULATOR) sim --top gme_tb -nospecify --threads 4 --seed 1 \
	  -vcd $(VIRUS_DIR)/virus.vcd $(SIM_MODELS) $(DESIGN_FILES) $(TB_DIR)/gme_tb.sv \
	  +test=virus +cases=$(VIRUS_CASES) $(BENCH_PLUSARGS)) > $(VIRUS_DIR)/virus.log 2>&1; \
	status=$$?; tail -n 3 $(VIRUS_DIR)/virus.log; \
	[ $$status -eq 0 ] && tail -n 1 $(VIRUS_DIR)/virus.log | grep -qx "BENCH PASS"
	cd $(PROJECT_DIR) && python3 scripts/virus_toggles.py --signals --log $(VIRUS_DIR)/virus.log $(VIRUS_DIR)/virus.vcd \
	  > $(VIRUS_DIR)/toggles.txt
	cat $(VIRUS_DIR)/toggles.txt
	rm -f $(VIRUS_DIR)/virus.vcd
