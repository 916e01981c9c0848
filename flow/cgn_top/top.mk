# TOP FLOORPLAN, POWER GRID AND PLACEMENT
TOP ?= build/cgn_top
BANK ?= build/cgn_bank
STAMP ?= flow/common/stamp.sh
OPENROAD ?= openroad -exit -no_init
OPENROAD_PYTHON ?= openroad -python -exit

.PHONY: FORCE
FORCE:

TOP_NETLIST ?= $(TOP)/1_synth.v
TOP_SDC ?= constraints/cgn_top_func.sdc
TOP_BANK_LEF ?= $(BANK)/cgn_bank.lef
TOP_THREADS := 8

# The banks are timed by their Liberty views once these are written, and are abstracts with no
# arcs before that. Set TOP_BANK_VIEWS=lib to have make build the views first.
TOP_BANK_VIEWS ?= $(if $(wildcard $(BANK)/cgn_bank_slow.lib),lib,abstract)
TOP_BANK_LIBS := $(if $(filter lib,$(TOP_BANK_VIEWS)),$(BANK)/cgn_bank_slow.lib $(BANK)/cgn_bank_fast.lib)

# FLOORPLAN
TOP_SPINE_WIDTH := 60
TOP_CHANNEL_WIDTH := 10
TOP_PIN_BAND := 10
TOP_CORE_MARGIN := 0.54
TOP_FIFO_STRIP := 25
TOP_PIN_LAYERS := M5 M7
TOP_PIN_PITCH := 0.072
TOP_FLOORPLAN_SETTINGS := SPINE_WIDTH=$(TOP_SPINE_WIDTH) CHANNEL_WIDTH=$(TOP_CHANNEL_WIDTH) \
	PIN_BAND=$(TOP_PIN_BAND) CORE_MARGIN=$(TOP_CORE_MARGIN) FIFO_STRIP=$(TOP_FIFO_STRIP) \
	PIN_LAYERS="$(TOP_PIN_LAYERS)" PIN_PITCH=$(TOP_PIN_PITCH)

# POWER GRID
TOP_MACRO_HALO := 2

# PLACEMENT
TOP_PLACE_DENSITY := 0.6
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_PLACE_SETTINGS := PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)
TOP_SESSION := THREADS=$(TOP_THREADS) BANK_DIR=$(BANK) BANK_LIBS="$(TOP_BANK_LIBS)"
# Placement, the tree and global route are the stages in flow/common, run with the top's settings.
TOP_SETTINGS := flow/cgn_top/settings.tcl
TOP_STAGE_SCRIPTS := $(TOP_SETTINGS) flow/cgn_top/open.tcl flow/cgn_top/clocks.tcl flow/cgn_top/clock_distribution.tcl \
	flow/common/report.tcl flow/common/rc.tcl flow/common/libraries.tcl flow/common/mirror.tcl \
	flow/common/clock_buffers.tcl

.PHONY: floorplan-top place-top top-global-place top-stitch
floorplan-top: $(TOP)/2_floorplan.odb
top-global-place: $(TOP)/3_1_global_place.odb
top-stitch: $(TOP)/3_2_stitch.odb
place-top: $(TOP)/3_place.odb

$(TOP)/.stamps/2_1_floorplan: flow/cgn_top/floorplan.py flow/common/libraries.tcl \
		$(TOP_NETLIST) $(TOP_BANK_LEF) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) '$(TOP_FLOORPLAN_SETTINGS)'

$(TOP)/2_1_floorplan.odb: $(TOP)/.stamps/2_1_floorplan
	@mkdir -p $(TOP)/logs $(TOP)/reports
	NETLIST=$(TOP_NETLIST) BANK_LEF=$(TOP_BANK_LEF) OUTPUT=$@ THREADS=$(TOP_THREADS) \
	$(TOP_FLOORPLAN_SETTINGS) \
	$(OPENROAD_PYTHON) flow/cgn_top/floorplan.py > $(TOP)/logs/2_1_floorplan.log
	@grep -E "^(die|macro|pins|channels|scan)" $(TOP)/logs/2_1_floorplan.log

$(TOP)/.stamps/2_floorplan: flow/cgn_top/pdn.tcl flow/common/libraries.tcl \
		$(TOP)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "MACRO_HALO=$(TOP_MACRO_HALO)"

$(TOP)/2_floorplan.odb: $(TOP)/.stamps/2_floorplan
	INPUT_DB=$(TOP)/2_1_floorplan.odb OUTPUT_DB=$@ THREADS=$(TOP_THREADS) MACRO_HALO=$(TOP_MACRO_HALO) \
	$(OPENROAD) flow/cgn_top/pdn.tcl > $(TOP)/logs/2_floorplan.log
	@grep "PSM-0040" $(TOP)/logs/2_floorplan.log

# A constraint that matches nothing is only a warning to the tool, so the log is searched.
$(TOP)/.stamps/3_1_global_place: flow/common/place.tcl $(TOP_STAGE_SCRIPTS) $(TOP_SDC) \
		$(TOP_BANK_LIBS) $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) '$(TOP_PLACE_SETTINGS) views $(TOP_BANK_VIEWS)'

$(TOP)/3_1_global_place.odb: $(TOP)/.stamps/3_1_global_place
	INPUT_DB=$(TOP)/2_floorplan.odb OUTPUT_DB=$@ SDC_FILE=$(TOP_SDC) REPORT_DIR=$(TOP)/reports \
	$(TOP_SESSION) $(TOP_PLACE_SETTINGS) LEVEL_SETTINGS=$(TOP_SETTINGS) \
	$(OPENROAD) flow/common/place.tcl > $(TOP)/logs/3_1_global_place.log
	@! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(TOP)/logs/3_1_global_place.log
	@grep "^FIGURES" $(TOP)/logs/3_1_global_place.log

# SCAN STITCHING
# The spine's own chains. Chains 0 to 23 pass through the bank pins, as the RTL wires them.
TOP_SCAN_CHAINS := clk=24-38 lite_clk=39
TOP_SCAN_PORT_FLOPS := 1

$(TOP)/.stamps/3_2_stitch: flow/common/stitch.py $(TOP)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "chains $(TOP_SCAN_CHAINS) port flops $(TOP_SCAN_PORT_FLOPS)"

$(TOP)/3_2_stitch.odb: $(TOP)/.stamps/3_2_stitch
	SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SCAN_PORT_FLOPS=$(TOP_SCAN_PORT_FLOPS) \
	INPUT_DB=$(TOP)/3_1_global_place.odb OUTPUT_DB=$@ \
	REPORT=$(TOP)/reports/3_2_stitch_chains.txt \
	$(OPENROAD_PYTHON) flow/common/stitch.py > $(TOP)/logs/3_2_stitch.log
	@tail -1 $(TOP)/reports/3_2_stitch_chains.txt

$(TOP)/.stamps/3_place: flow/common/repair.tcl $(TOP_STAGE_SCRIPTS) $(TOP_SDC) \
		$(TOP_BANK_LIBS) $(TOP)/3_2_stitch.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) '$(TOP_PLACE_SETTINGS) views $(TOP_BANK_VIEWS)'

$(TOP)/3_place.odb: $(TOP)/.stamps/3_place
	INPUT_DB=$(TOP)/3_2_stitch.odb OUTPUT_DB=$@ SDC_FILE=$(TOP_SDC) REPORT_DIR=$(TOP)/reports \
	$(TOP_SESSION) $(TOP_PLACE_SETTINGS) LEVEL_SETTINGS=$(TOP_SETTINGS) \
	$(OPENROAD) flow/common/repair.tcl > $(TOP)/logs/3_place.log
	@grep "^FIGURES" $(TOP)/logs/3_place.log

# FLOORPLAN CHECK
# The placed and legalised database of each level is held to the floorplan and scan targets.
# The bank's keep-out is the one its power grid script cuts the rows with.
CHECK_FLOORPLAN := $(OPENROAD_PYTHON) scripts/check_floorplan.py
BANK_MACRO_HALO ?= 2

.PHONY: check-floorplan check-floorplan-top check-floorplan-bank check-floorplan-test
check-floorplan: check-floorplan-bank check-floorplan-top

check-floorplan-top: $(TOP)/3_place.odb
	$(CHECK_FLOORPLAN) $< --max-routing-layer $(TOP_MAX_ROUTING_LAYER) --macro-halo $(TOP_MACRO_HALO) \
		| grep -E "^(level|PASS|FAIL|NOTE|floorplan)"

check-floorplan-bank: $(BANK)/3_place.odb
	$(CHECK_FLOORPLAN) $< --macro-halo $(BANK_MACRO_HALO) | grep -E "^(level|PASS|FAIL|NOTE|floorplan)"

# The check must fail on a copy of a placed database with one macro turned.
CHECK_TEST_DB ?= $(BANK)/3_place.odb
CHECK_TEST_DIR := $(TOP)/check_test

check-floorplan-test: $(CHECK_TEST_DB) scripts/check_floorplan.py tests/floorplan/rotate_macro.py
	@mkdir -p $(CHECK_TEST_DIR)
	$(OPENROAD_PYTHON) tests/floorplan/rotate_macro.py $< $(CHECK_TEST_DIR)/rotated.odb \
		| grep "turned to"
	@if $(CHECK_FLOORPLAN) $(CHECK_TEST_DIR)/rotated.odb > $(CHECK_TEST_DIR)/check.log 2>&1; then \
		echo "check_floorplan passed a database with a turned macro"; exit 1; fi
	@grep "^FAIL orientation" $(CHECK_TEST_DIR)/check.log
	@echo "check-floorplan-test: 1 passed, 0 failed"

# CLOCK TREE
# Margins in ps. A scan step's hold estimate erred by 1.9 ps at the 95th percentile before routing
# (hold_census_1), so scan steps are repaired to 6 ps there and left to the repair after routing.
TOP_SETUP_MARGIN := 10
TOP_HOLD_MARGIN := 10
TOP_SCAN_HOLD_MARGIN := 6
TOP_MARGINS := SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	SCAN_HOLD_MARGIN=$(TOP_SCAN_HOLD_MARGIN)
TOP_TIMING_SCRIPTS := flow/cgn_top/open.tcl flow/cgn_top/clocks.tcl flow/common/report.tcl \
	flow/common/rc.tcl flow/common/libraries.tcl

.PHONY: cts-top route-top finish-top top-grt
cts-top: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_route.odb
finish-top: $(TOP)/6_final.odb $(TOP)/6_final.gds

$(TOP)/.stamps/4_cts: flow/common/cts.tcl flow/common/clock_balance.tcl flow/common/restitch.py \
		$(TOP_STAGE_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LIBS) \
		$(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) '$(TOP_PLACE_SETTINGS) $(TOP_MARGINS) views $(TOP_BANK_VIEWS)'

$(TOP)/4_cts.odb: $(TOP)/.stamps/4_cts
	INPUT_DB=$(TOP)/3_place.odb OUTPUT_DB=$@ SDC_FILE=$(TOP_SDC) REPORT_DIR=$(TOP)/reports \
	$(TOP_SESSION) $(TOP_PLACE_SETTINGS) $(TOP_MARGINS) LEVEL_SETTINGS=$(TOP_SETTINGS) \
	$(OPENROAD) flow/common/cts.tcl > $(TOP)/logs/4_cts.log
	@grep -E "^(FIGURES|CLOCKS)" $(TOP)/logs/4_cts.log

# ROUTING
# Signals use M2 to M7. M8 and M9 carry the power grid only.
# The routed top is signed as it comes from the router. Hold after routing read up to 21 ps worse
# than the global route's estimate at the fast corner (-11 ps with a margin of 10 ps, release
# run). A margin of 25 ps found 9,128 endpoints, nearly every scan step, and the repair had not
# ended after 25 minutes (top_v6), so the repair at global route keeps 15 ps, in both modes.
TOP_SHIFT_SDC := constraints/cgn_top_shift.sdc
TOP_GRT_MARGINS := SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=15 SCAN_HOLD_MARGIN=$(TOP_SCAN_HOLD_MARGIN)
$(TOP)/.stamps/5_1_grt: flow/common/global_route.tcl $(TOP_STAGE_SCRIPTS) $(TOP_SDC) \
		$(TOP_SHIFT_SDC) $(TOP_BANK_LIBS) $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) '$(TOP_PLACE_SETTINGS) $(TOP_GRT_MARGINS) views $(TOP_BANK_VIEWS)'

$(TOP)/5_1_grt.odb: $(TOP)/.stamps/5_1_grt
	INPUT_DB=$(TOP)/4_cts.odb OUTPUT_DB=$@ SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
	REPORT_DIR=$(TOP)/reports $(TOP_SESSION) $(TOP_PLACE_SETTINGS) $(TOP_GRT_MARGINS) \
	LEVEL_SETTINGS=$(TOP_SETTINGS) $(OPENROAD) flow/common/global_route.tcl > $(TOP)/logs/5_1_grt.log
	@grep -E "^(FIGURES|CLOCKS)" $(TOP)/logs/5_1_grt.log

$(TOP)/.stamps/5_route: flow/common/route.tcl flow/cgn_top/open.tcl flow/common/libraries.tcl \
		$(TOP)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) '$(TOP_PLACE_SETTINGS)'

$(TOP)/5_route.odb: $(TOP)/.stamps/5_route
	INPUT_DB=$(TOP)/5_1_grt.odb OUTPUT_DB=$@ REPORT_DIR=$(TOP)/reports OPEN_SCRIPT=flow/cgn_top/open.tcl \
	$(TOP_SESSION) $(TOP_PLACE_SETTINGS) \
	$(OPENROAD) flow/common/route.tcl > $(TOP)/logs/5_route.log
	@grep "^ROUTER_VIOLATIONS" $(TOP)/logs/5_route.log

# REPAIR AFTER ROUTING
# The repair once routed every signal wire again, which moved hold by up to 8 ps: with a
# margin of 8 ps, a trial on release_4's routed database ended at +1 ps (func) and -0.0 ps
# (shift) at FF on the repair's own extraction, so the margin is 12 ps. The same trial left one
# clock pin at 64.0 ps at the slow corner and 60.07 ps at sign-off's typical one, against 60 ps:
# where the wire sets the slew, the corners differ little. At a target of 60 ps its driver went
# to SLVT, and after routing again it read 62.6 ps at SS and 60.26 ps at TT, so the clock pins
# are held to 56 ps at the slow corner, and a leaf still over it is halved. Scan steps keep 10 ps:
# in release_12 two of them ended under 10 ps from 12. Data pins are held to 280 ps, 12% under
# sign-off's 320 ps limit, which reads them about 6% slower than this stage. Only the nets that
# the repair changed are routed again (top_eco_7).
TOP_ECO_SETTINGS := HOLD_MARGIN=12 SCAN_HOLD_MARGIN=10 SETUP_TARGET=10 CLOCK_SLEW_TARGET=56 \
	DATA_SLEW_TARGET=280 ECO_ROUTE_CHANGED=1
.PHONY: eco-top
eco-top: $(TOP)/5_2_eco.odb

$(TOP)/.stamps/5_2_eco: flow/common/eco.tcl flow/common/eco_common.tcl flow/common/eco_route.tcl flow/common/vt_swap.tcl $(TOP_TIMING_SCRIPTS) $(TOP_SDC) $(TOP_SHIFT_SDC) \
		$(TOP_BANK_LIBS) $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) '$(TOP_PLACE_SETTINGS) $(TOP_ECO_SETTINGS) views $(TOP_BANK_VIEWS)'

$(TOP)/5_2_eco.odb: $(TOP)/.stamps/5_2_eco
	INPUT_DB=$(TOP)/5_route.odb OUTPUT_DB=$@ SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
	REPORT_DIR=$(TOP)/reports OPEN_SCRIPT=flow/cgn_top/open.tcl CLOCK_REPORTS=flow/cgn_top/clocks.tcl \
	$(TOP_SESSION) $(TOP_PLACE_SETTINGS) $(TOP_ECO_SETTINGS) \
	$(OPENROAD) flow/common/eco.tcl > $(TOP)/logs/5_2_eco.log
	@grep -E "^(FIGURES|ROUTER_VIOLATIONS|ECO_CHANGES)" $(TOP)/logs/5_2_eco.log

# FINISH
# The finish polishes the last picoseconds by Vt swaps on the repair's own extraction.
TOP_FINISH_SETTINGS := POLISH_TARGET=3
$(TOP)/reports/5_2_eco.spef: $(TOP)/5_2_eco.odb ;

$(TOP)/.stamps/6_final: flow/common/finish.tcl flow/common/polish.tcl flow/common/vt_swap.tcl \
		$(TOP_TIMING_SCRIPTS) $(TOP_SDC) $(TOP_BANK_LIBS) $(TOP)/5_2_eco.odb \
		$(TOP)/reports/5_2_eco.spef $(TOP_SHIFT_SDC) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) 'views $(TOP_BANK_VIEWS) $(TOP_FINISH_SETTINGS)'

$(TOP)/6_final.odb: $(TOP)/.stamps/6_final
	INPUT_DB=$(TOP)/5_2_eco.odb OUTPUT_DB=$@ OUTPUT_DEF=$(TOP)/6_final.def \
	OUTPUT_VERILOG=$(TOP)/6_final.v SDC_FILE=$(TOP_SDC) REPORT_DIR=$(TOP)/reports \
	OPEN_SCRIPT=flow/cgn_top/open.tcl CLOCK_REPORTS=flow/cgn_top/clocks.tcl $(TOP_SESSION) \
	POLISH_SPEF=$(TOP)/reports/5_2_eco.spef SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) $(TOP_FINISH_SETTINGS) \
	$(OPENROAD) flow/common/finish.tcl > $(TOP)/logs/6_final.log
	@grep -E "^(FIGURES|CLOCKS|POLISH)" $(TOP)/logs/6_final.log

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is generated there.
# The log FIFO macros have no layout and stay empty cells, and so do the banks until their own
# GDS is written. The bank's GDS is hashed into the stamp rather than made a prerequisite, so
# that streaming the top never rebuilds the bank.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_PLATFORM)/lef/fakeram7_64x256.lef \
	$(TOP_BANK_LEF)
TOP_BANK_GDS := $(BANK)/6_final.gds
TOP_GDS_FILES := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds $(wildcard $(TOP_BANK_GDS))
TOP_GDS_EMPTY := fakeram.*$(if $(wildcard $(TOP_BANK_GDS)),,|cgn_bank)

$(TOP)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP)

$(TOP)/.stamps/6_gds: $(TOP)/6_final.odb $(TOP)/klayout.lyt flow/cgn_bank/stream_check.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_BANK_GDS) '$(TOP_GDS_EMPTY)'

$(TOP)/6_final.gds: $(TOP)/.stamps/6_gds
	GDS_ALLOW_EMPTY="$(TOP_GDS_EMPTY)" klayout -zz -rd design_name=cgn_top \
		-rd in_def=$(TOP)/6_final.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_gds.log 2>&1
	klayout -zz -rd gds=$@ -rd def_file=$(TOP)/6_final.def -r flow/cgn_bank/stream_check.py \
		| tee $(TOP)/logs/6_gds_check.log

# LAYOUT PICTURE
.PHONY: top-picture
top-picture: doc/figures/cgn_top_routed.png

doc/figures/cgn_top_routed.png: $(TOP)/6_final.gds flow/cgn_bank/picture.py
	klayout -zz -rd gds=$< -rd out_file=$@ -rd width=480 -rd height=820 -r flow/cgn_bank/picture.py
