# RELEASE 1.5 ECO
# The lookup index gating, made on release 1.4.1's final top. The patches in eco/ go to a copy of
# the RTL, the bench and the four-state check, never to the frozen files. The copy's RTL is
# synthesised as the top is, for equivalence, and the ECO script edits the finished top's
# database into a folder of its own.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_TOP := $(ECO1)/cgn_top
ECO1_PATCHES := eco/lookup_index_gate.patch eco/lookup_index_check.patch eco/xcheck_watch.patch
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-sources eco1-synth eco1 eco1-views
eco1-sources: $(ECO1_SRC)/.patched
eco1-synth: $(ECO1)/1_synth.v
eco1: $(ECO1_TOP)/6_final.odb $(ECO1_TOP)/6_final.gds
eco1-views: $(ECO1_TOP)/cgn_top.lef $(foreach corner,$(TOP_CORNERS),$(ECO1_TOP)/cgn_top_$(corner).lib)

$(ECO1_SRC)/.patched: $(RTL_FILES) $(wildcard tb/*.sv) tests/xcheck/xcheck_tb.sv $(ECO1_PATCHES)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb $(ECO1_SRC)/
	@cp -r tests/xcheck $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
		patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@
	@echo "eco1-sources: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

# SYNTHESIS OF THE PATCHED RTL
$(ECO1)/synth/.stamps/1_synth: $(SYNTH_SCRIPTS) $(ECO1_SRC)/.patched FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPTS) $(ECO1_RTL_FILES)

$(ECO1)/1_synth.v: $(ECO1)/synth/.stamps/1_synth
	@mkdir -p $(ECO1)/synth
	SYNTH_TOP=cgn_top SYNTH_RTL="$(ECO1_RTL_FILES)" SYNTH_PARAMETERS= SYNTH_BLACKBOXES=cgn_bank \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO1)/synth CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	yosys -c flow/common/synth.tcl > $(ECO1)/synth/1_synth.log
	@cat $(ECO1)/synth/synth_figures.txt

# ECO ON THE ROUTED TOP
# The targets are those of the repair after routing. The start is the top's final database with
# the SPEF of its finish, which is hashed into the stamp.
ECO1_SETTINGS := SETUP_TARGET=10 HOLD_MARGIN=12 DATA_SLEW_TARGET=280

$(ECO1_TOP)/.stamps/6_final: flow/cgn_top/eco1.tcl $(TOP_TIMING_SCRIPTS) $(TOP_SDC) $(TOP_SHIFT_SDC) \
		$(TOP_BANK_LIBS) $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP)/6_final.spef \
		'$(TOP_PLACE_SETTINGS) $(ECO1_SETTINGS) views $(TOP_BANK_VIEWS)'

$(ECO1_TOP)/6_final.odb: $(ECO1_TOP)/.stamps/6_final
	@mkdir -p $(ECO1_TOP)/logs $(ECO1_TOP)/reports
	INPUT_DB=$(TOP)/6_final.odb START_SPEF=$(TOP)/6_final.spef OUTPUT_DB=$@ \
	OUTPUT_DEF=$(ECO1_TOP)/6_final.def OUTPUT_VERILOG=$(ECO1_TOP)/6_final.v SDC_FILE=$(TOP_SDC) \
	SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) REPORT_DIR=$(ECO1_TOP)/reports OPEN_SCRIPT=flow/cgn_top/open.tcl \
	CLOCK_REPORTS=flow/cgn_top/clocks.tcl $(TOP_SESSION) $(TOP_PLACE_SETTINGS) $(ECO1_SETTINGS) \
	$(OPENROAD) flow/cgn_top/eco1.tcl > $(ECO1_TOP)/logs/6_final.log
	@grep -E "^(ECO1_[A-Z]+|ROUTER_VIOLATIONS|FIGURES)" $(ECO1_TOP)/logs/6_final.log | cut -c1-240

$(ECO1_TOP)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(ECO1_TOP)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(ECO1_TOP)

$(ECO1_TOP)/.stamps/6_gds: $(ECO1_TOP)/6_final.odb $(ECO1_TOP)/klayout.lyt flow/cgn_bank/stream_check.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_BANK_GDS) '$(TOP_GDS_EMPTY)'

$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/.stamps/6_gds
	GDS_ALLOW_EMPTY="$(TOP_GDS_EMPTY)" klayout -zz -rd design_name=cgn_top \
		-rd in_def=$(ECO1_TOP)/6_final.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(ECO1_TOP)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO1_TOP)/logs/6_gds.log 2>&1
	klayout -zz -rd gds=$@ -rd def_file=$(ECO1_TOP)/6_final.def -r flow/cgn_bank/stream_check.py \
		| tee $(ECO1_TOP)/logs/6_gds_check.log

# VIEWS OF THE ECO'D TOP
ECO1_VIEW_SESSION := INPUT_DB=$(ECO1_TOP)/6_final.odb SPEF_FILE=$(ECO1_TOP)/6_final.spef \
	SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) THREADS=$(TOP_THREADS)

$(ECO1_TOP)/.stamps/views: flow/cgn_top/views.tcl flow/common/libraries.tcl flow/common/rc.tcl \
		$(TOP_SDC) $(foreach corner,$(TOP_CORNERS),$(BANK)/cgn_bank_$(corner).lib) \
		$(ECO1_TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(ECO1_TOP)/6_final.spef

$(ECO1_TOP)/cgn_top.lef: $(ECO1_TOP)/.stamps/views
	$(ECO1_VIEW_SESSION) CORNER=slow VIEW=lef OUTPUT=$@ \
	$(OPENROAD) flow/cgn_top/views.tcl > $(ECO1_TOP)/logs/view_lef.log

$(ECO1_TOP)/cgn_top_%.lib: $(ECO1_TOP)/.stamps/views
	$(ECO1_VIEW_SESSION) CORNER=$* VIEW=lib OUTPUT=$@ \
	$(OPENROAD) flow/cgn_top/views.tcl > $(ECO1_TOP)/logs/view_$*.log
	@grep "^views:" $(ECO1_TOP)/logs/view_$*.log

# SCAN SHIFT OF THE ECO'D TOP
# Every chain of both levels, the top from the ECO'd database. The ECO changes no chain.
ECO1_SCAN := build/scan_eco1

.PHONY: eco1-scan-shift
$(ECO1_SCAN)/cgn_top.v: $(ECO1_TOP)/6_final.odb tests/scan/write_netlist.tcl
	@mkdir -p $(ECO1_SCAN)
	INPUT_DB=$< OUTPUT=$@ $(WRITE_NETLIST) > $(ECO1_SCAN)/write_cgn_top.log

eco1-scan-shift: $(SCAN)/cgn_bank.v $(ECO1_SCAN)/cgn_top.v $(SCAN)/models/asap7_cells.v
	@status=0; \
	$(SCAN_SHIFT) --level cgn_bank --netlist $(SCAN)/cgn_bank.v --report $(SCAN_BANK_CHAINS) \
		--work $(ECO1_SCAN)/bank | tee $(ECO1_SCAN)/bank.txt || status=1; \
	$(SCAN_SHIFT) --level cgn_top --netlist $(ECO1_SCAN)/cgn_top.v --netlist $(SCAN)/cgn_bank.v \
		--report $(SCAN_TOP_CHAINS) --bank-report $(SCAN_BANK_CHAINS) --work $(ECO1_SCAN)/top \
		| tee $(ECO1_SCAN)/top.txt || status=1; \
	cat $(ECO1_SCAN)/bank.txt $(ECO1_SCAN)/top.txt | awk '/^PASS/ {passed++} /^FAIL/ {failed++} \
		END {printf "eco1-scan-shift: %d passed, %d failed\n", passed, failed}'; \
	exit $$status
