SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# One tool run at a time, each OpenROAD run with six threads.
.NOTPARALLEL:

export FLOW_HOME ?= /opt/orfs/flow

OPENROAD := openroad -exit -no_init
OPENROAD_PYTHON := openroad -python -exit
STAMP := flow/common/stamp.sh

RTL_FILES := rtl/cgn_pkg.sv $(filter-out rtl/cgn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CLOCK_PERIOD_PS := 1000

# Every stage is redone when the content of one of its inputs changes. Its stamp lists the
# inputs as prerequisites, so they are brought up to date first, and is rewritten only when the
# hash of their content differs.
.PHONY: FORCE
FORCE:

COMMON_TCL := flow/common/libraries.tcl flow/common/open.tcl
SYNTH_SCRIPTS := flow/common/synth.tcl flow/common/libraries.tcl

# BANK
BANK := build/cgn_bank
# The bank's own files, so that a spine change does not synthesise the bank again.
BANK_RTL ?= rtl/cgn_pkg.sv $(filter rtl/cgn_bank%.sv,$(RTL_FILES)) rtl/cgn_clock_gate.sv \
	rtl/cgn_find_first.sv rtl/cgn_sram_128x64.sv rtl/cgn_sram_256x128.sv
BANK_SDC := constraints/cgn_bank_func.sdc
BANK_MAX_ROUTING_LAYER := M6
# Placement, the tree and global route are the stages in flow/common, run with the bank's settings.
BANK_SETTINGS := flow/cgn_bank/settings.tcl
BANK_STAGE_SCRIPTS := $(BANK_SETTINGS) flow/common/report.tcl flow/common/rc.tcl $(COMMON_TCL) flow/common/mirror.tcl \
	flow/common/clock_buffers.tcl
# Empty keeps the RTL's default.
EVENT_QUEUE_DEPTH ?=
BANK_PARAMETERS := $(if $(EVENT_QUEUE_DEPTH),EVENT_QUEUE_DEPTH=$(EVENT_QUEUE_DEPTH))

.PHONY: bank-synth bank-floorplan bank-stitch bank-place bank-views bank-cts bank-route bank-finish ci-flow
bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-stitch: $(BANK)/3_2_stitch.odb
bank-place: $(BANK)/3_place.odb
bank-views: $(BANK)/cgn_bank.lef $(BANK)/cgn_bank_slow.lib $(BANK)/cgn_bank_fast.lib \
	$(BANK)/cgn_bank_typical.lib
ci-flow: $(BANK)/3_1_global_place.odb

$(BANK)/.stamps/1_synth: $(SYNTH_SCRIPTS) $(BANK_RTL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "parameters $(BANK_PARAMETERS)"

$(BANK)/logs $(BANK)/reports:
	@mkdir -p $@

$(BANK)/1_synth.v: $(BANK)/.stamps/1_synth | $(BANK)/logs $(BANK)/reports
	SYNTH_TOP=cgn_bank SYNTH_RTL="$(BANK_RTL)" SYNTH_PARAMETERS="$(BANK_PARAMETERS)" \
	SYNTH_BLACKBOXES= SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BANK)/reports \
	CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	yosys -c flow/common/synth.tcl > $(BANK)/logs/1_synth.log
	@cat $(BANK)/reports/synth_figures.txt

$(BANK)/.stamps/2_1_floorplan: flow/cgn_bank/floorplan.py flow/common/libraries.tcl \
		$(BANK)/1_synth.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BANK)/2_1_floorplan.odb: $(BANK)/.stamps/2_1_floorplan | $(BANK)/logs
	NETLIST=$(BANK)/1_synth.v DESIGN=cgn_bank OUTPUT=$@ \
	$(OPENROAD_PYTHON) flow/cgn_bank/floorplan.py > $(BANK)/logs/2_1_floorplan.log

$(BANK)/.stamps/2_floorplan: flow/cgn_bank/power.tcl $(COMMON_TCL) $(BANK)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BANK)/2_floorplan.odb: $(BANK)/.stamps/2_floorplan | $(BANK)/logs
	INPUT_DB=$(BANK)/2_1_floorplan.odb OUTPUT_DB=$@ \
	$(OPENROAD) flow/cgn_bank/power.tcl > $(BANK)/logs/2_floorplan.log

# A constraint that matches nothing is only a warning to the tool, so the log is searched.
$(BANK)/.stamps/3_1_global_place: flow/common/place.tcl $(BANK_STAGE_SCRIPTS) $(BANK_SDC) \
		$(BANK)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "layers $(BANK_MAX_ROUTING_LAYER)"

$(BANK)/3_1_global_place.odb: $(BANK)/.stamps/3_1_global_place | $(BANK)/logs $(BANK)/reports
	INPUT_DB=$(BANK)/2_floorplan.odb OUTPUT_DB=$@ SDC_FILE=$(BANK_SDC) \
	REPORT_DIR=$(BANK)/reports MAX_ROUTING_LAYER=$(BANK_MAX_ROUTING_LAYER) LEVEL_SETTINGS=$(BANK_SETTINGS) \
	$(OPENROAD) flow/common/place.tcl > $(BANK)/logs/3_1_global_place.log
	@! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(BANK)/logs/3_1_global_place.log
	@grep "^FIGURES" $(BANK)/logs/3_1_global_place.log

# Chains 0 to 5 of the bank, all on clk.
BANK_SCAN_CHAINS := clk=0-5

$(BANK)/.stamps/3_2_stitch: flow/common/stitch.py $(BANK)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "chains $(BANK_SCAN_CHAINS)"

$(BANK)/3_2_stitch.odb: $(BANK)/.stamps/3_2_stitch | $(BANK)/logs $(BANK)/reports
	SCAN_CHAINS="$(BANK_SCAN_CHAINS)" INPUT_DB=$(BANK)/3_1_global_place.odb OUTPUT_DB=$@ \
	REPORT=$(BANK)/reports/3_2_stitch_chains.txt \
	$(OPENROAD_PYTHON) flow/common/stitch.py > $(BANK)/logs/3_2_stitch.log
	@tail -1 $(BANK)/reports/3_2_stitch_chains.txt

$(BANK)/.stamps/3_place: flow/common/repair.tcl $(BANK_STAGE_SCRIPTS) $(BANK_SDC) \
		$(BANK)/3_2_stitch.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "layers $(BANK_MAX_ROUTING_LAYER)"

$(BANK)/3_place.odb: $(BANK)/.stamps/3_place | $(BANK)/logs $(BANK)/reports
	INPUT_DB=$(BANK)/3_2_stitch.odb OUTPUT_DB=$@ SDC_FILE=$(BANK_SDC) \
	REPORT_DIR=$(BANK)/reports MAX_ROUTING_LAYER=$(BANK_MAX_ROUTING_LAYER) LEVEL_SETTINGS=$(BANK_SETTINGS) \
	$(OPENROAD) flow/common/repair.tcl > $(BANK)/logs/3_place.log
	@grep "^FIGURES" $(BANK)/logs/3_place.log

# BANK VIEWS
# The views come from the finished bank, with its clock tree and extracted wires.
BANK_VIEW_SOURCE ?= $(BANK)/6_final.odb

$(BANK)/.stamps/views: flow/cgn_bank/views.tcl $(COMMON_TCL) flow/common/rc.tcl $(BANK_SDC) \
		$(BANK_VIEW_SOURCE) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BANK)/cgn_bank.lef: $(BANK)/.stamps/views | $(BANK)/logs
	INPUT_DB=$(BANK_VIEW_SOURCE) SDC_FILE=$(BANK_SDC) CORNERS=slow VIEW=lef OUTPUT=$@ \
	$(OPENROAD) flow/cgn_bank/views.tcl > $(BANK)/logs/view_lef.log

$(BANK)/cgn_bank_%.lib: $(BANK)/.stamps/views | $(BANK)/logs
	INPUT_DB=$(BANK_VIEW_SOURCE) SDC_FILE=$(BANK_SDC) CORNERS=$* VIEW=lib OUTPUT=$@ \
	$(OPENROAD) flow/cgn_bank/views.tcl > $(BANK)/logs/view_$*.log

# CLOCK TREE
# Margins in ps. The clock gates' enables, clocked at the head of their branches, ended 4 ps short
# of setup with a setup margin of 20 ps (bank_route_6), so the setup margin is 30 ps. Hold is
# repaired to 12 ps before routing: the 8 ps that the repair after routing keeps for flat timing,
# and the 95th percentile of the estimate's error at global route for scan steps (2.1 ps), port
# paths (2.5 ps) and register paths (4.7 ps) in hold_census_1. The rest is left to that repair,
# on extracted wires.
BANK_SETUP_MARGIN := 30
BANK_HOLD_MARGIN := 12

bank-cts: $(BANK)/4_cts.odb

$(BANK)/.stamps/4_cts: flow/common/cts.tcl flow/common/clock_balance.tcl flow/common/restitch.py \
		$(BANK_STAGE_SCRIPTS) $(BANK_SDC) $(BANK)/3_place.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "layers $(BANK_MAX_ROUTING_LAYER)" \
		"margins $(BANK_SETUP_MARGIN) $(BANK_HOLD_MARGIN)"

$(BANK)/4_cts.odb: $(BANK)/.stamps/4_cts | $(BANK)/logs $(BANK)/reports
	INPUT_DB=$(BANK)/3_place.odb OUTPUT_DB=$@ SDC_FILE=$(BANK_SDC) \
	REPORT_DIR=$(BANK)/reports MAX_ROUTING_LAYER=$(BANK_MAX_ROUTING_LAYER) \
	SETUP_MARGIN=$(BANK_SETUP_MARGIN) HOLD_MARGIN=$(BANK_HOLD_MARGIN) LEVEL_SETTINGS=$(BANK_SETTINGS) \
	$(OPENROAD) flow/common/cts.tcl > $(BANK)/logs/4_cts.log
	@grep "^FIGURES" $(BANK)/logs/4_cts.log

# ROUTING
.PHONY: bank-grt
bank-grt: $(BANK)/5_1_grt.odb
bank-route: $(BANK)/5_route.odb

$(BANK)/.stamps/5_1_grt: flow/common/global_route.tcl $(BANK_STAGE_SCRIPTS) $(BANK_SDC) \
		$(BANK)/4_cts.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "layers $(BANK_MAX_ROUTING_LAYER)" \
		"margins $(BANK_SETUP_MARGIN) $(BANK_HOLD_MARGIN)"

$(BANK)/5_1_grt.odb: $(BANK)/.stamps/5_1_grt | $(BANK)/logs $(BANK)/reports
	INPUT_DB=$(BANK)/4_cts.odb OUTPUT_DB=$@ SDC_FILE=$(BANK_SDC) \
	REPORT_DIR=$(BANK)/reports MAX_ROUTING_LAYER=$(BANK_MAX_ROUTING_LAYER) \
	SETUP_MARGIN=$(BANK_SETUP_MARGIN) HOLD_MARGIN=$(BANK_HOLD_MARGIN) LEVEL_SETTINGS=$(BANK_SETTINGS) \
	$(OPENROAD) flow/common/global_route.tcl > $(BANK)/logs/5_1_grt.log
	@grep "^FIGURES" $(BANK)/logs/5_1_grt.log

# Routing, the repair after it and the finish are the top's stages, run with the bank's session.
BANK_STAGE_SESSION := OPEN_SCRIPT=flow/common/open.tcl THREADS=8 REPORT_DIR=$(BANK)/reports \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(BANK_MAX_ROUTING_LAYER)

$(BANK)/.stamps/5_route: flow/common/route.tcl $(COMMON_TCL) $(BANK)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "$(BANK_STAGE_SESSION)"

$(BANK)/5_route.odb: $(BANK)/.stamps/5_route | $(BANK)/logs $(BANK)/reports
	INPUT_DB=$(BANK)/5_1_grt.odb OUTPUT_DB=$@ $(BANK_STAGE_SESSION) \
	$(OPENROAD) flow/common/route.tcl > $(BANK)/logs/5_route.log
	@grep "^ROUTER_VIOLATIONS" $(BANK)/logs/5_route.log

# REPAIR AFTER ROUTING
# Setup by Vt swaps, clock pin slew and hold in both modes, on extracted wires. The nets keep
# their guides when they are routed again, since new global routes cost the bank 65 ps of setup
# (bank_route_4).
BANK_SHIFT_SDC := constraints/cgn_bank_shift.sdc
BANK_ECO_SETTINGS := HOLD_MARGIN=8 SETUP_TARGET=10 CLOCK_SLEW_TARGET=64

.PHONY: bank-eco
bank-eco: $(BANK)/5_2_eco.odb

$(BANK)/.stamps/5_2_eco: flow/common/eco.tcl flow/common/eco_common.tcl flow/common/eco_route.tcl flow/common/vt_swap.tcl flow/common/report.tcl flow/common/rc.tcl $(COMMON_TCL) \
		$(BANK_SDC) $(BANK_SHIFT_SDC) $(BANK)/5_route.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "$(BANK_STAGE_SESSION) $(BANK_ECO_SETTINGS)"

$(BANK)/5_2_eco.odb: $(BANK)/.stamps/5_2_eco | $(BANK)/logs $(BANK)/reports
	INPUT_DB=$(BANK)/5_route.odb OUTPUT_DB=$@ SDC_FILE=$(BANK_SDC) SHIFT_SDC_FILE=$(BANK_SHIFT_SDC) \
	$(BANK_ECO_SETTINGS) $(BANK_STAGE_SESSION) \
	$(OPENROAD) flow/common/eco.tcl > $(BANK)/logs/5_2_eco.log
	@grep -E "^(FIGURES|ROUTER_VIOLATIONS)" $(BANK)/logs/5_2_eco.log

# FINISH
bank-finish: $(BANK)/6_final.odb $(BANK)/6_final.gds

$(BANK)/.stamps/6_final: flow/common/finish.tcl flow/common/report.tcl $(COMMON_TCL) \
		$(BANK_SDC) $(BANK)/5_2_eco.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "$(BANK_STAGE_SESSION)"

$(BANK)/6_final.odb: $(BANK)/.stamps/6_final | $(BANK)/logs $(BANK)/reports
	INPUT_DB=$(BANK)/5_2_eco.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BANK)/6_final.def \
	OUTPUT_VERILOG=$(BANK)/6_final.v SDC_FILE=$(BANK_SDC) $(BANK_STAGE_SESSION) \
	$(OPENROAD) flow/common/finish.tcl > $(BANK)/logs/6_final.log
	@grep "^FIGURES" $(BANK)/logs/6_final.log

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is generated
# there. Streamed from elsewhere, the GDS would lose its vias with only a warning. The SRAMs
# have no layout and stay empty cells.
ASAP7 := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x128.lef \
	$(ASAP7)/lef/fakeram7_128x64.lef
BANK_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BANK)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(BANK_LEFS) --reference-dir $(BANK)

$(BANK)/6_final.gds: $(BANK)/6_final.odb $(BANK)/klayout.lyt flow/cgn_bank/stream_check.py
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=cgn_bank \
		-rd in_def=$(BANK)/6_final.def -rd in_files="$(BANK_CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(BANK)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(BANK)/logs/6_gds.log 2>&1
	klayout -zz -rd gds=$@ -rd def_file=$(BANK)/6_final.def -r flow/cgn_bank/stream_check.py \
		| tee $(BANK)/logs/6_gds_check.log

.PHONY: bank-picture
bank-picture: doc/cgn_bank_layout.png

doc/cgn_bank_layout.png: $(BANK)/6_final.gds flow/cgn_bank/picture.py
	klayout -zz -rd gds=$< -rd out_file=$@ \
		-rd width=500 -rd height=1000 -r flow/cgn_bank/picture.py

# SIZING
# Synthesis of the bank at each event queue depth, into a folder of its own per depth.
DEPTHS := 8 16 32

.PHONY: bank-depths
bank-depths:
	@for depth in $(DEPTHS); do \
		$(MAKE) --no-print-directory BANK=$(BANK)/depth_$$depth EVENT_QUEUE_DEPTH=$$depth \
			$(BANK)/depth_$$depth/1_synth.v > /dev/null; \
	done
	@printf "%-6s %8s %8s %10s %8s\n" depth cells flops "area um2" "slvt %"
	@for depth in $(DEPTHS); do \
		stat=$(BANK)/depth_$$depth/reports/synth_stat.txt; \
		printf "%-6s %8s %8s %10s %8s\n" $$depth \
			$$(awk '/ cells$$/ {print $$1; exit}' $$stat) \
			$$(awk '/DFFHQN/ {flops += $$1} END {print flops}' $$stat) \
			$$(awk '/Chip area/ {printf "%.0f", $$NF}' $$stat) \
			$$(awk '/slvt_pct/ {print $$2}' $(BANK)/depth_$$depth/reports/synth_figures.txt); \
	done

# TOP SYNTHESIS
# The banks are black boxes here, from the ports of the bank's RTL.
TOP := build/cgn_top

.PHONY: top-synth
top-synth: $(TOP)/1_synth.v

$(TOP)/synth/.stamps/1_synth: $(SYNTH_SCRIPTS) $(RTL_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/1_synth.v: $(TOP)/synth/.stamps/1_synth
	@mkdir -p $(TOP)/synth
	SYNTH_TOP=cgn_top SYNTH_RTL="$(RTL_FILES)" SYNTH_PARAMETERS= SYNTH_BLACKBOXES=cgn_bank \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP)/synth CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	yosys -c flow/common/synth.tcl > $(TOP)/synth/1_synth.log
	@cat $(TOP)/synth/synth_figures.txt

-include flow/cgn_top/top.mk
-include scripts/checks.mk

# SCAN SHIFT
# Every chain of each level's finished netlist is flushed in Verilator, the top with the bank's
# netlist in its four banks. Cell models are read from the kit's Liberty.
SCAN := build/scan
SCAN_THREADS := 4
SCAN_SHIFT := python3 scripts/scan_shift.py --cells $(SCAN)/models/asap7_cells.v --threads $(SCAN_THREADS)
SCAN_BANK_CHAINS := $(BANK)/reports/3_2_stitch_chains.txt
SCAN_TOP_CHAINS := $(TOP)/reports/3_2_stitch_chains.txt
WRITE_NETLIST := $(OPENROAD) -threads $(SCAN_THREADS) tests/scan/write_netlist.tcl

.PHONY: scan-shift scan-shift-test

$(SCAN)/models/asap7_cells.v: tests/scan/cell_models.tcl flow/common/libraries.tcl
	@mkdir -p $(dir $@)
	OUTPUT=$@ yosys -q -c tests/scan/cell_models.tcl > $(SCAN)/models/cell_models.log

$(SCAN)/cgn_bank.v: $(BANK)/6_final.odb tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN)
	INPUT_DB=$< OUTPUT=$@ $(WRITE_NETLIST) > $(SCAN)/write_cgn_bank.log

$(SCAN)/cgn_top.v: $(TOP)/6_final.odb tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN)
	INPUT_DB=$< OUTPUT=$@ $(WRITE_NETLIST) > $(SCAN)/write_cgn_top.log

scan-shift: $(SCAN)/cgn_bank.v $(SCAN)/cgn_top.v $(SCAN)/models/asap7_cells.v
	@status=0; \
	$(SCAN_SHIFT) --level cgn_bank --netlist $(SCAN)/cgn_bank.v --report $(SCAN_BANK_CHAINS) \
		--work $(SCAN)/bank | tee $(SCAN)/bank.txt || status=1; \
	$(SCAN_SHIFT) --level cgn_top --netlist $(SCAN)/cgn_top.v --netlist $(SCAN)/cgn_bank.v \
		--report $(SCAN_TOP_CHAINS) --bank-report $(SCAN_BANK_CHAINS) --work $(SCAN)/top \
		| tee $(SCAN)/top.txt || status=1; \
	cat $(SCAN)/bank.txt $(SCAN)/top.txt | awk '/^PASS/ {passed++} /^FAIL/ {failed++} \
		END {printf "scan-shift: %d passed, %d failed\n", passed, failed}'; \
	exit $$status

# The bench must fail a bank netlist in which chain 2 skips one flop, and pass its other chains.
SCAN_TEST := $(SCAN)/broken

scan-shift-test: $(BANK)/3_place.odb $(SCAN)/models/asap7_cells.v tests/scan/break_chain.py
	@mkdir -p $(SCAN_TEST)
	$(OPENROAD_PYTHON) tests/scan/break_chain.py $< $(SCAN_TEST)/cgn_bank.odb 2 | grep "^chain"
	INPUT_DB=$(SCAN_TEST)/cgn_bank.odb OUTPUT=$(SCAN_TEST)/cgn_bank.v $(WRITE_NETLIST) \
		> $(SCAN_TEST)/write_cgn_bank.log
	@$(SCAN_SHIFT) --level cgn_bank --netlist $(SCAN_TEST)/cgn_bank.v --report $(SCAN_BANK_CHAINS) \
		--work $(SCAN_TEST) > $(SCAN_TEST)/shift.txt || true
	@cat $(SCAN_TEST)/shift.txt
	@if grep -q "^FAIL chain 2:" $(SCAN_TEST)/shift.txt && \
		[ $$(grep -c "^PASS chain" $(SCAN_TEST)/shift.txt) -eq 5 ]; then \
		echo "scan-shift-test: 1 passed, 0 failed"; \
	else \
		echo "scan-shift-test: 0 passed, 1 failed"; exit 1; \
	fi

# X CHECK
# The RTL top in Icarus from an all-X start, both resets held for their minimum length. The
# testbench watches the top's control outputs, the lookup index pins of each bank and the chip
# and write enables of every SRAM macro in the banks.
XCHECK := build/xcheck

.PHONY: xcheck xcheck-test

# Two runs: idle data inputs at 0, and at X (+idle_data_x), where nothing watched may depend on
# idle data either.
xcheck:
	@failed=0; \
	scripts/xcheck.sh $(XCHECK)/rtl rtl || failed=$$((failed + 1)); \
	scripts/xcheck.sh $(XCHECK)/rtl_idle_x rtl +idle_data_x || failed=$$((failed + 1)); \
	echo "xcheck runs: $$((2 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The check must fail with rst_n held for a single cycle, and on a copy of the testbench that
# leaves out one macro of bank 3. It must also fail on copies of the RTL in which
#  - the write response valid register has lost its reset,
#  - the hairpin index reaches the banks without its valid (idle data X),
#  - the bank's held row has no reset, as in release 1.5 (idle data 0),
#  - the lookup index reaches the banks without its valid (idle data X),
#  - the package gives 39 scan chains, so that scan_out[39] is left undriven (idle data 0).
xcheck-test:
	@rm -rf $(XCHECK)/no_reset $(XCHECK)/ungated $(XCHECK)/held_row $(XCHECK)/lookup_ungated $(XCHECK)/unwatched \
		$(XCHECK)/scan_chains_39
	@mkdir -p $(XCHECK)/no_reset $(XCHECK)/ungated $(XCHECK)/held_row $(XCHECK)/lookup_ungated $(XCHECK)/unwatched \
		$(XCHECK)/scan_chains_39
	@cp -r rtl $(XCHECK)/no_reset/rtl
	@cp -r rtl $(XCHECK)/ungated/rtl
	@cp -r rtl $(XCHECK)/held_row/rtl
	@cp -r rtl $(XCHECK)/lookup_ungated/rtl
	@cp -r rtl $(XCHECK)/scan_chains_39/rtl
	patch -s -d $(XCHECK)/no_reset -p1 < tests/xcheck/drop_bvalid_reset.patch
	patch -s -d $(XCHECK)/ungated -p1 < tests/xcheck/ungate_hairpin_index.patch
	patch -s -d $(XCHECK)/held_row -p1 < tests/xcheck/drop_held_row_reset.patch
	patch -s -d $(XCHECK)/lookup_ungated -p1 < tests/xcheck/ungate_lookup_index.patch
	patch -s -d $(XCHECK)/scan_chains_39 -p1 < tests/xcheck/scan_chains_39.patch
	sed '/u_bank3\.g_map\[7\]/d' tests/xcheck/xcheck_tb.sv > $(XCHECK)/unwatched/xcheck_tb.sv
	@passed=0; failed=0; \
	if scripts/xcheck.sh $(XCHECK)/short_reset rtl +rst_cycles=1 > $(XCHECK)/short_reset.txt; then \
		echo "FAIL short reset: no X seen with rst_n held one cycle"; failed=$$((failed + 1)); \
	else \
		grep "^FAIL" $(XCHECK)/short_reset.txt | sed "s/^FAIL/short reset, X on/"; passed=$$((passed + 1)); \
	fi; \
	if scripts/xcheck.sh $(XCHECK)/no_reset/sim $(XCHECK)/no_reset/rtl > $(XCHECK)/no_reset.txt; then \
		echo "FAIL no reset: no X seen without the write response reset"; failed=$$((failed + 1)); \
	elif grep -q "^FAIL lite_bvalid:" $(XCHECK)/no_reset.txt; then \
		grep "^FAIL" $(XCHECK)/no_reset.txt | sed "s/^FAIL/no reset, X on/"; passed=$$((passed + 1)); \
	else \
		echo "FAIL no reset: lite_bvalid is not among the failures"; failed=$$((failed + 1)); \
	fi; \
	if scripts/xcheck.sh $(XCHECK)/ungated/sim $(XCHECK)/ungated/rtl +idle_data_x > $(XCHECK)/ungated.txt; then \
		echo "FAIL ungated: no X seen with the hairpin index ungated and idle data X"; failed=$$((failed + 1)); \
	elif grep -q "^FAIL out_result_valid:" $(XCHECK)/ungated.txt; then \
		grep "^FAIL" $(XCHECK)/ungated.txt | sed "s/^FAIL/ungated, X on/"; passed=$$((passed + 1)); \
	else \
		echo "FAIL ungated: out_result_valid is not among the failures"; failed=$$((failed + 1)); \
	fi; \
	if scripts/xcheck.sh $(XCHECK)/held_row/sim $(XCHECK)/held_row/rtl > $(XCHECK)/held_row.txt; then \
		echo "FAIL held row: no X seen with release 1.5's held row"; failed=$$((failed + 1)); \
	elif grep -qE "^FAIL u_bank[0-3] SRAM enables: .* on .*\.(ce_in|we_in)," $(XCHECK)/held_row.txt; then \
		grep "^FAIL" $(XCHECK)/held_row.txt | sed "s/^FAIL/held row, X on/"; passed=$$((passed + 1)); \
	else \
		echo "FAIL held row: no macro enable among the failures"; failed=$$((failed + 1)); \
	fi; \
	if scripts/xcheck.sh $(XCHECK)/lookup_ungated/sim $(XCHECK)/lookup_ungated/rtl +idle_data_x \
			> $(XCHECK)/lookup_ungated.txt; then \
		echo "FAIL lookup ungated: no X seen with the lookup index ungated and idle data X"; failed=$$((failed + 1)); \
	elif grep -q "^FAIL u_bank[0-3]\.lookup_index:" $(XCHECK)/lookup_ungated.txt; then \
		grep "^FAIL" $(XCHECK)/lookup_ungated.txt | sed "s/^FAIL/lookup ungated, X on/"; passed=$$((passed + 1)); \
	else \
		echo "FAIL lookup ungated: the lookup index pins are not among the failures"; failed=$$((failed + 1)); \
	fi; \
	if scripts/xcheck.sh $(XCHECK)/scan_chains_39/sim $(XCHECK)/scan_chains_39/rtl \
			> $(XCHECK)/scan_chains_39.txt; then \
		echo "FAIL scan chains 39: scan_out read 0 with the package's 39 chains"; failed=$$((failed + 1)); \
	elif grep -qE "^FAIL scan_out: .* on bits 39$$" $(XCHECK)/scan_chains_39.txt; then \
		grep "^FAIL" $(XCHECK)/scan_chains_39.txt | sed "s/^FAIL/scan chains 39,/"; passed=$$((passed + 1)); \
	else \
		echo "FAIL scan chains 39: scan_out bit 39 alone is not the failure"; failed=$$((failed + 1)); \
	fi; \
	if XCHECK_TB=$(XCHECK)/unwatched/xcheck_tb.sv scripts/xcheck.sh $(XCHECK)/unwatched/sim rtl \
			> $(XCHECK)/unwatched.txt; then \
		echo "FAIL unwatched: a testbench without a bank macro was run"; failed=$$((failed + 1)); \
	elif grep -q "^FAIL u_bank3\.g_map\[7\]\.u_map\.u_macro\.ce_in: not watched" $(XCHECK)/unwatched.txt; then \
		grep "^FAIL" $(XCHECK)/unwatched.txt | sed "s/^FAIL/unwatched,/"; passed=$$((passed + 1)); \
	else \
		echo "FAIL unwatched: the missing macro is not named"; failed=$$((failed + 1)); \
	fi; \
	echo "xcheck-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# CI
# The landing checks: the bench, its mutants and the model's own tests; the cases outside the bench
# list at three event queue depths; the four-state check of the RTL with its failing copies; the
# bank placed with its views; early sign-off of both levels; the floorplan and scan targets and
# the check's own test.
.PHONY: ci ci-function ci-model ci-depth ci-xcheck ci-early ci-floorplan
ci: ci-model ci-function ci-depth ci-xcheck ci-early ci-floorplan
	@echo "ci: 6 passed, 0 failed"

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_cgn.py

ci-function:
	python3 tests/make_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases
	signoff run signoff/cgn_top.toml --only lock,design,bench,mutants

# The cases that the sign-off bench list has no room for, at event queue depths 8, 16 and 32.
DEPTH_CASES := logreopen logclosed fifostall flushedge clearready clearowed hairpinstack timeoutrate \
               clearreclose packerrate

ci-depth:
	DEPTH_TESTS="$(DEPTH_CASES)" tests/depth/run_depths.sh build/ci_depth 8 16 32

# The four-state check reads scan_out, whose unstitched bits the two-state bench cannot tell from 0.
ci-xcheck:
	$(MAKE) xcheck
	$(MAKE) xcheck-test

# CI stops the bank at placement, so the top's early run reads views of the placed bank.
ci-early: bank-place top-synth
	$(MAKE) bank-views BANK_VIEW_SOURCE=$(BANK)/3_place.odb
	signoff run signoff/cgn_bank.toml --early $(BANK)/3_place.odb
	signoff run signoff/cgn_top.toml --early $(TOP)/1_synth.v

ci-floorplan: bank-place
	$(MAKE) check-floorplan-bank check-floorplan-test

# TOP VIEWS
# The top's abstract and its Liberty at each corner, from the finished top, with the banks timed by
# their own view at the same corner. The finish stage's SPEF is hashed into the stamp.
TOP_CORNERS := slow typical fast
TOP_VIEW_SESSION := INPUT_DB=$(TOP)/6_final.odb SPEF_FILE=$(TOP)/6_final.spef SDC_FILE=$(TOP_SDC) \
	BANK_DIR=$(BANK) THREADS=$(TOP_THREADS)

.PHONY: top-views
top-views: $(TOP)/cgn_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP)/cgn_top_$(corner).lib)

$(TOP)/.stamps/views: flow/cgn_top/views.tcl flow/common/libraries.tcl flow/common/rc.tcl \
		$(TOP_SDC) $(foreach corner,$(TOP_CORNERS),$(BANK)/cgn_bank_$(corner).lib) \
		$(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP)/6_final.spef

$(TOP)/cgn_top.lef: $(TOP)/.stamps/views
	$(TOP_VIEW_SESSION) CORNER=slow VIEW=lef OUTPUT=$@ \
	$(OPENROAD) flow/cgn_top/views.tcl > $(TOP)/logs/view_lef.log

$(TOP)/cgn_top_%.lib: $(TOP)/.stamps/views
	$(TOP_VIEW_SESSION) CORNER=$* VIEW=lib OUTPUT=$@ \
	$(OPENROAD) flow/cgn_top/views.tcl > $(TOP)/logs/view_$*.log
	@grep "^views:" $(TOP)/logs/view_$*.log

# HAND-OFF VIEWS
# GDS, netlist, SPEF, LEF and Liberty of each level, with its SDC. The top is made by a second
# make, because the top's stages look for the bank's Liberty views and GDS when the makefile is
# read, and on a clean checkout these only exist once the bank is done. The banks would otherwise
# be untimed abstracts in the top's timing and empty cells in its GDS.
# The committed SDC files need the sign-off helper, so each level's constraints are also written
# from its routed database, with the port budgets at their reference registers. The manifest
# loads each of them in a plain OpenSTA session with the hand-off's own views.
HANDOFF := build/handoff
HANDOFF_SDC := build/handoff_sdc

.PHONY: handoff handoff-sdc-test
handoff: bank-finish bank-views
	$(MAKE) --no-print-directory finish-top top-views TOP_BANK_VIEWS=lib
	@! grep "LEF Cell 'cgn_bank' ignored" $(TOP)/logs/6_gds.log
	@rm -rf $(HANDOFF) $(HANDOFF_SDC)
	python3 scripts/handoff_sdc.py write --top $(TOP) --bank $(BANK) --output $(HANDOFF_SDC)
	python3 scripts/manifest.py --top $(TOP) --bank $(BANK) --sdc $(HANDOFF_SDC) --output $(HANDOFF)

# The check must fail on the bank's committed SDC, which sources the sign-off helper, and on a
# written SDC in which one port budget names a register that does not exist.
HANDOFF_SDC_TEST := $(HANDOFF_SDC)/test

handoff-sdc-test:
	@rm -rf $(HANDOFF_SDC_TEST)
	@mkdir -p $(HANDOFF_SDC_TEST)/cgn_bank
	@for view in $(HANDOFF)/cgn_bank/cgn_bank.v $(HANDOFF)/cgn_bank/cgn_bank_*.spef; do \
		ln -s $$(realpath $$view) $(HANDOFF_SDC_TEST)/cgn_bank/; \
	done
	@cp constraints/cgn_bank_func.sdc $(HANDOFF_SDC_TEST)/cgn_bank/cgn_bank_func_resolved.sdc
	@sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/' \
		$(HANDOFF)/cgn_bank/cgn_bank_shift_resolved.sdc > $(HANDOFF_SDC_TEST)/cgn_bank/cgn_bank_shift_resolved.sdc
	@if python3 scripts/handoff_sdc.py check --levels cgn_bank --handoff $(HANDOFF_SDC_TEST) \
			--work $(HANDOFF_SDC_TEST)/check > $(HANDOFF_SDC_TEST)/check.txt 2>&1; then \
		echo "handoff_sdc.py passed two bad SDC files"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_SDC_TEST)/check.txt
	@passed=0; \
	grep -q "^FAIL sdc cgn_bank func: sources a file" $(HANDOFF_SDC_TEST)/check.txt && passed=$$((passed + 1)); \
	grep -q "^FAIL sdc cgn_bank shift: the session stopped .*not found" $(HANDOFF_SDC_TEST)/check.txt && passed=$$((passed + 1)); \
	echo "handoff-sdc-test: $$passed passed, $$((2 - passed)) failed"; \
	test $$passed -eq 2

# SIGN-OFF
# Every level from its sources to GDS, then the whole sign-off of each level and the project's
# own scripts. It takes hours and runs outside CI. The runs record their figures in
# runs/signoff.csv, which is committed after a run that moved them. The hand-off is collected
# again once both levels are signed off, so that its manifest sets sign-off's slack beside that
# of each written SDC; the first collection, ahead of sign-off, has none to show.

.PHONY: signoff
signoff: handoff
	@status=0; \
	signoff run signoff/cgn_bank.toml --record || status=1; \
	signoff run signoff/cgn_top.toml --record || status=1; \
	rm -rf $(HANDOFF); \
	python3 scripts/manifest.py --top $(TOP) --bank $(BANK) --sdc $(HANDOFF_SDC) --output $(HANDOFF) || status=1; \
	$(MAKE) -f scripts/checks.mk own-checks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status
