# Malindi-MDET build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export BUILD := build/mdet
LOGS := $(BUILD)/logs
# Flow runs use a fixed thread count, because a result can differ with it.
# The count is an input of every OpenROAD stage, so a build folder never
# mixes counts.
THREADS ?= 7
OPENROAD := openroad -no_splash -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_init -exit

# Each stage logs to LOGS/<stage>.log, shows its tail when a step fails, and
# notes its run time
define start
	mkdir -p $(LOGS) $(BUILD)/$(1)
	log=$(LOGS)/$(1).log
	: > $$log
	trap 'tail -25 $$log' ERR
	SECONDS=0
endef
define finish
	echo "$(1) $$SECONDS s" >> $(LOGS)/times.txt
endef

# Sources: design.json's list when it exists, else rtl/*.sv
RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(sort $(wildcard rtl/*.sv))
endif

# Stages rerun when the content of an input changes, not its date. Each input
# has a stamp holding its hash, rewritten only when the hash differs.
STAMPS := $(BUILD)/stamps
stamps = $(patsubst %,$(STAMPS)/%.sha256,$(1))
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@); sha256sum $< | cmp -s - $@ || sha256sum $< > $@
FORCE:
.PRECIOUS: $(STAMPS)/%.sha256

LIBRARIES := flow/libraries.tcl flow/settings.tcl $(BUILD)/threads
CORNERS := flow/corners.tcl flow/settings.tcl $(BUILD)/threads
OPENROAD_GUI := openroad -no_splash -no_init -gui -exit -threads $(THREADS)
$(BUILD)/threads: FORCE
	@mkdir -p $(BUILD); echo $(THREADS) | cmp -s - $@ || echo $(THREADS) > $@

.PHONY: all synth floorplan global_place place ci ci-flow checks clean
.PHONY: cts global_route route eco eco_clock route_report gds
all: place

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(call stamps,$(RTL) $(wildcard design.json) flow/synth.tcl flow/cell_table.py)
	@$(call start,synth)
	yosys -c flow/synth.tcl >> $$log 2>&1
	$(call finish,synth)
	cat $(BUILD)/synth/cells_by_unit.txt

# Floorplan: outline, SRAMs, pins, scan flops, taps and grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(call stamps,$(BUILD)/synth.v $(LIBRARIES) flow/floorplan.tcl flow/place_macros.py \
		flow/place_pins.py flow/scan_replace.py flow/grid.tcl)
	@$(call start,floorplan)
	$(OPENROAD) flow/floorplan.tcl >> $$log 2>&1
	$(OPENROAD_PYTHON) flow/place_macros.py $(BUILD)/floorplan/outline.odb $(BUILD)/floorplan/macros.odb >> $$log 2>&1
	$(OPENROAD_PYTHON) flow/place_pins.py $(BUILD)/floorplan/macros.odb $(BUILD)/floorplan/pins.odb >> $$log 2>&1
	$(OPENROAD_PYTHON) flow/scan_replace.py $(BUILD)/floorplan/pins.odb $(BUILD)/floorplan/scan.odb >> $$log 2>&1
	$(OPENROAD) flow/grid.tcl >> $$log 2>&1
	$(call finish,floorplan)
	cat $(BUILD)/floorplan/outline.txt

# Timing-driven global placement, then scan chains by location
global_place: $(BUILD)/global_place.odb
$(BUILD)/global_place.odb: $(call stamps,$(BUILD)/floorplan.odb $(LIBRARIES) constraints/func.sdc \
		flow/global_place.tcl flow/scan_stitch.py)
	@$(call start,global_place)
	$(OPENROAD) flow/global_place.tcl >> $$log 2>&1
	$(OPENROAD_PYTHON) flow/scan_stitch.py $(BUILD)/global_place/unstitched.odb $@ \
		$(BUILD)/scan_chains.txt >> $$log 2>&1
	$(call finish,global_place)

# Electrical repair, detailed placement, reports and a picture
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(call stamps,$(BUILD)/global_place.odb $(LIBRARIES) constraints/func.sdc \
		flow/place.tcl flow/picture.tcl)
	@$(call start,place)
	$(OPENROAD) flow/place.tcl >> $$log 2>&1
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -gui -exit flow/picture.tcl >> $$log 2>&1
	$(call finish,place)
	cat $(BUILD)/place/summary.txt

# Clock trees, repair at both corners, detailed placement and the trunk rule
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(call stamps,$(BUILD)/place.odb $(CORNERS) constraints/func.sdc flow/cts.tcl flow/clock_balance.tcl \
		flow/timing_summary.tcl)
	@$(call start,cts)
	$(OPENROAD) flow/cts.tcl >> $$log 2>&1
	$(call finish,cts)
	cat $(BUILD)/cts/summary.txt $(BUILD)/cts/balance.txt $(BUILD)/cts/sram_clock.txt $(BUILD)/cts/repaired_summary.txt

# Global routing, its congestion map, and timing on the routing estimate
global_route: $(BUILD)/global_route.odb
$(BUILD)/global_route.odb: $(call stamps,$(BUILD)/cts.odb $(CORNERS) constraints/func.sdc \
		flow/global_route.tcl flow/timing_summary.tcl flow/congestion_picture.tcl)
	@$(call start,global_route)
	$(OPENROAD) flow/global_route.tcl >> $$log 2>&1
	QT_QPA_PLATFORM=offscreen timeout 1200 $(OPENROAD_GUI) flow/congestion_picture.tcl >> $$log 2>&1 \
		|| echo "global_route: no congestion picture, see $$log"
	$(call finish,global_route)
	cat $(BUILD)/global_route/summary.txt $(BUILD)/global_route/groute_summary.txt

# Detailed routing, an antenna check and fill. It starts only
# when the global route is ready (no overflow, setup nearly met).
route: $(BUILD)/routed.odb
$(BUILD)/routed.odb: $(call stamps,$(BUILD)/global_route.odb $(CORNERS) flow/route.tcl)
	@$(call start,route)
	grep -q '^ready 1' $(BUILD)/global_route/summary.txt || { cat $(BUILD)/global_route/summary.txt; exit 1; }
	$(OPENROAD) flow/route.tcl >> $$log 2>&1
	$(call finish,route)
	cat $(BUILD)/route/summary.txt

# Useful skew and timing repair on the routed database's extracted wires,
# then routing again; final.odb and its extraction
eco: $(BUILD)/final.odb
$(BUILD)/final.odb: $(call stamps,$(BUILD)/routed.odb $(CORNERS) flow/libraries.tcl constraints/func.sdc flow/eco.tcl \
		flow/eco_skew.tcl flow/extract.tcl flow/timing_summary.tcl)
	@$(call start,eco)
	DB=$(BUILD)/routed.odb SPEF=$(BUILD)/eco/routed.spef $(OPENROAD) flow/extract.tcl >> $$log 2>&1
	$(OPENROAD) flow/eco_skew.tcl >> $$log 2>&1
	DB=$(BUILD)/eco/skewed.odb SPEF=$(BUILD)/eco/skewed.spef $(OPENROAD) flow/extract.tcl >> $$log 2>&1
	$(OPENROAD) flow/eco.tcl >> $$log 2>&1
	DB=$(BUILD)/final.odb SPEF=$(BUILD)/eco/final.spef $(OPENROAD) flow/extract.tcl >> $$log 2>&1
	$(call finish,eco)
	cat $(BUILD)/eco/skew_summary.txt $(BUILD)/eco/summary.txt

# Threshold swaps on the extraction of the rerouted design, a stage of its
# own so that a change here does not route the ECO again; swapped.odb
.PHONY: eco_swap
eco_swap: $(BUILD)/swapped.odb
$(BUILD)/swapped.odb: $(call stamps,$(BUILD)/final.odb $(CORNERS) constraints/func.sdc flow/eco_swap.tcl \
		flow/timing_summary.tcl)
	@$(call start,eco_swap)
	$(OPENROAD) flow/eco_swap.tcl >> $$log 2>&1
	$(call finish,eco_swap)
	grep -v '^swap ' $(BUILD)/eco_swap/summary.txt

# Clock slew repair on the swapped database: the typical-corner slew of every
# register and SRAM clock pin, a buffer for each far group of sinks on a leaf
# net above the repair target and an incremental reroute of the touched
# clock nets, then, on that result's extraction, hold buffers where hold at
# either corner is under its margin (the last hold repair after the last
# reroute) with an incremental reroute of their nets, then the same in the
# shift mode on the next extraction, with the scan enable tree's insertion
# delay and slack, and the slew and timing again on the last extraction. The
# stage fails if a clock pin is still over the limit. The result, closed.odb
# and closed.def, is the database that the reports, the GDS, the views and
# sign-off read.
eco_clock: $(BUILD)/closed.odb
$(BUILD)/closed.odb: $(call stamps,$(BUILD)/swapped.odb $(CORNERS) constraints/func.sdc constraints/shift.sdc \
		flow/eco_clock.tcl flow/clock_slew.tcl flow/extract.tcl flow/timing_summary.tcl)
	@$(call start,eco_clock)
	DB=$(BUILD)/swapped.odb SPEF=$(BUILD)/eco/final.spef OUT=$(BUILD)/eco_clock/over_before.txt \
		$(OPENROAD) flow/clock_slew.tcl >> $$log 2>&1
	PASS=split $(OPENROAD) flow/eco_clock.tcl >> $$log 2>&1
	DB=$(BUILD)/eco_clock/split.odb SPEF=$(BUILD)/eco_clock/split.spef $(OPENROAD) flow/extract.tcl >> $$log 2>&1
	PASS=hold $(OPENROAD) flow/eco_clock.tcl >> $$log 2>&1
	DB=$(BUILD)/eco_clock/held.odb SPEF=$(BUILD)/eco_clock/held.spef $(OPENROAD) flow/extract.tcl >> $$log 2>&1
	PASS=shift $(OPENROAD) flow/eco_clock.tcl >> $$log 2>&1
	DB=$@ SPEF=$(BUILD)/eco_clock/closed.spef $(OPENROAD) flow/extract.tcl >> $$log 2>&1
	DB=$@ SPEF=$(BUILD)/eco_clock/closed.spef OUT=$(BUILD)/eco_clock/over_after.txt \
		$(OPENROAD) flow/clock_slew.tcl >> $$log 2>&1
	$(call finish,eco_clock)
	cat $(BUILD)/eco_clock/summary_split.txt $(BUILD)/eco_clock/summary_hold.txt \
		$(BUILD)/eco_clock/summary_shift.txt $(BUILD)/eco_clock/scan_enable.txt
	tail -1 $(BUILD)/eco_clock/over_before.txt
	tail -1 $(BUILD)/eco_clock/over_after.txt
	grep -q ' over_limit 0 ' $(BUILD)/eco_clock/over_after.txt || { rm -f $@; exit 1; }

# Timing of the routed design on extracted wires, and a picture. Kept apart
# from routing, so that a failure here leaves the routed database in place.
route_report: $(BUILD)/route/final_summary.txt
$(BUILD)/route/final_summary.txt: $(call stamps,$(BUILD)/closed.odb $(CORNERS) constraints/func.sdc \
		flow/route_report.tcl flow/timing_summary.tcl flow/route_picture.tcl)
	@$(call start,route_report)
	$(OPENROAD) flow/route_report.tcl >> $$log 2>&1
	QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD_GUI) flow/route_picture.tcl >> $$log 2>&1 \
		|| echo "route_report: no layout picture, see $$log"
	convert $(BUILD)/route/layout.png -resize 800x -colors 64 -strip $(BUILD)/route/layout_small.png \
		|| echo "route_report: no small layout picture"
	$(call finish,route_report)
	cat $@

# GDS from the DEF with the platform's layer map and cell layouts
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(call stamps,$(BUILD)/closed.odb flow/gds.py)
	@$(call start,gds)
	klayout -b -r flow/gds.py -rd def_file=$(BUILD)/closed.def -rd gds_file=$@ >> $$log 2>&1
	$(call finish,gds)
	tail -1 $$log

# CI: through global placement, failing on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
ci-flow: $(BUILD)/global_place.odb
	@$(call start,ci)
	for mode in func shift; do
		MODE=$$mode $(OPENROAD) flow/ci_check.tcl >> $$log 2>&1
	done
	grep '^ci_check' $$log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/global_place.odb

# The layout half and the function half run side by side on 7 cores each.
# Global placement, the longest step, gained nothing at 14 threads (1,102 s
# against 1,040 s at 7), because most of it runs on one thread.
.PHONY: ci-layout ci-function
ci:
	$(MAKE) -j 2 --output-sync=target ci-layout ci-function

ci-layout: ci-flow bad_inputs
	signoff run signoff/mdet.toml -j 7 --early $(BUILD)/global_place.odb --out build/signoff_early

ci-function: four_state formal
	signoff run signoff/mdet.toml -j 7 --only lock,design,bench,coverage,mutants --out build/signoff_function

# The team's own checks on the placed design
checks: $(BUILD)/place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/place.odb
	$(OPENROAD_PYTHON) scripts/fanout_report.py $(BUILD)/place.odb $(BUILD)/place/fanout.txt
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(BUILD)/place.odb

clean:
	rm -rf $(BUILD)

# Each of our own checks fails on a bad input (tests/checks/run.sh); the
# scan shift simulation joins them when the placed database exists
.PHONY: bad_inputs
bad_inputs: $(BUILD)/global_place.odb
	tests/checks/run.sh $(BUILD) $(if $(wildcard $(BUILD)/place.odb),scan)

# Proof that the surviving write_go mutant of the history unit changes no
# port (k-induction, about two minutes)
.PHONY: formal
formal:
	tests/formal/write_go/run.sh

# Four-state simulation through both resets in Icarus
.PHONY: four_state
four_state:
	scripts/four_state.sh

# Every chain flushed in gate-level simulation of the placed netlist. It reads
# the existing database and never rebuilds it.
.PHONY: scan_shift
scan_shift:
	python3 scripts/scan_shift.py $(BUILD)/place.odb $(BUILD)/scan_chains.txt

# Sign-off: every stage from the committed files, then the sign-off command
# and the project's own checks. Every check runs even when an earlier one
# fails, and the target fails if any did; the verdicts go to own_checks.txt.
.PHONY: signoff
signoff: $(BUILD)/final.gds $(BUILD)/route/final_summary.txt
	@status=0
	report=$(BUILD)/own_checks.txt
	: > $$report
	run() { name=$$1; shift; if "$$@"; then echo "PASS $$name" >> $$report; else echo "FAIL $$name" >> $$report; status=1; fi; }
	run signoff signoff run signoff/mdet.toml -j 7
	run floorplan $(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/global_place.odb
	run fanout $(OPENROAD_PYTHON) scripts/fanout_report.py $(BUILD)/closed.odb $(BUILD)/route/fanout.txt
	run slvt $(OPENROAD_PYTHON) scripts/slvt_share.py $(BUILD)/closed.odb
	run scan_shift python3 scripts/scan_shift.py $(BUILD)/closed.odb $(BUILD)/scan_chains.txt --work $(BUILD)/scan_final
	run four_state scripts/four_state.sh
	run bad_inputs tests/checks/run.sh $(BUILD) scan
	run tracking_loop python3 scripts/tracking_loop.py
	run formal tests/formal/write_go/run.sh
	run report $(MAKE) report
	run views $(MAKE) views
	cat $$report
	exit $$status

# Hand-off views of the final database in build/mdet/views: GDS, LEF
# abstract, netlists (mdet.v logical, mdet_pg.v with supplies and physical
# cells), SPEF, SDC and extracted timing of each mode at SS and FF, Liberty
# models of the functional mode at SS and FF, and their read-back under a
# wrapper. Each corner is timed in a session of its own.
VIEWS := $(BUILD)/views
.PHONY: views
views: $(VIEWS)/readback.txt
$(VIEWS)/readback.txt: $(call stamps,$(BUILD)/closed.odb $(BUILD)/final.gds $(LIBRARIES) constraints/func.sdc \
		constraints/shift.sdc flow/extract.tcl flow/views.tcl flow/views_lef.py flow/views_check_lef.py \
		flow/views_timing.tcl flow/views_ports.tcl flow/views_readback.tcl tests/cases/views/mdet_top.v \
		tests/cases/views/mdet_top.sdc tests/cases/views/bad_abstract.lef)
	@$(call start,views)
	work=$(BUILD)/views_work
	rm -rf $(VIEWS)/* $$work
	cp $(BUILD)/final.gds $(VIEWS)/mdet.gds
	$(OPENROAD) flow/views.tcl >> $$log 2>&1
	$(OPENROAD_PYTHON) flow/views_lef.py $(BUILD)/closed.odb $$work/abstract.lef $(VIEWS)/mdet.lef >> $$log 2>&1
	python3 flow/views_check_lef.py $(VIEWS)/mdet.lef | tee -a $$log
	if python3 flow/views_check_lef.py tests/cases/views/bad_abstract.lef > $$work/bad_abstract.txt 2>&1; then
		echo "views: the LEF check passes its bad input"
		exit 1
	fi
	grep "^views_check_lef: FAIL" $$work/bad_abstract.txt
	DB=$(BUILD)/closed.odb SPEF=$(VIEWS)/mdet.spef $(OPENROAD) flow/extract.tcl >> $$log 2>&1
	ln -s mdet.spef $(VIEWS)/mdet_ss.spef
	ln -s mdet.spef $(VIEWS)/mdet_ff.spef
	for corner in slow fast; do
		for mode in func shift; do
			CORNER=$$corner MODE=$$mode $(OPENROAD) flow/views_timing.tcl >> $$log 2>&1
		done
		CORNER=$$corner $(OPENROAD) flow/views_readback.tcl >> $$log 2>&1
	done
	cat $(VIEWS)/timing/readback_ss.txt $(VIEWS)/timing/readback_ff.txt > $@
	$(call finish,views)
	cat $(VIEWS)/timing/*_summary.txt $@

# Bench at NUM_CMUL = 8 on the full-rate cases in tests/cases/cmul8, in Icarus
# with the kit's model of the clock gate cell. The bench instantiates mdet as
# built, so a second root module sets the parameter in both. Both runs are
# tried, and the target fails unless each ends with BENCH PASS.
BENCH8_WORK ?= build/bench8
BENCH8_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench8
bench8:
	@mkdir -p $(BENCH8_WORK)
	printf '%s\n' 'module mdet_tb_cmul8;' '  defparam mdet_tb.NUM_CMUL = 8;' \
		'  defparam mdet_tb.dut.NUM_CMUL = 8;' 'endmodule' > $(BENCH8_WORK)/cmul8.sv
	iverilog -g2012 -s mdet_tb -s mdet_tb_cmul8 -o $(BENCH8_WORK)/bench8.vvp \
		tb/mdet_tb.sv $(BENCH8_WORK)/cmul8.sv $(RTL) tb/fakeram_256x128.sv $(BENCH8_CELLS) \
		> $(BENCH8_WORK)/compile.log 2>&1 || { grep -v 'constant selects' $(BENCH8_WORK)/compile.log | tail -20; exit 1; }
	status=0
	for plusargs in "+test=workload" "+test=swap +seed=5"; do
		test=$${plusargs%% *}
		log=$(BENCH8_WORK)/$${test#+test=}.log
		timeout 1800 vvp -n $(BENCH8_WORK)/bench8.vvp $$plusargs +period_ns=0.8889 > $$log 2>&1 || true
		grep '^FIGURE\|^mdet_tb: test' $$log || true
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|^ERROR' $$log; then
			echo "bench8 $$plusargs: PASS"
		else
			grep 'BENCH FAIL\|^ERROR' $$log | head -5 || true
			echo "bench8 $$plusargs: FAIL, see $$log"
			status=1
		fi
	done
	exit $$status

# Latency from the testbench logs of the last sign-off run, and the loads on
# every decision and factor register after placement and after routing. It
# reads the existing databases and never rebuilds them.
REPORT_RUN ?= $(shell git rev-parse --short HEAD)
BENCH_LOGS ?= build/signoff/mdet/bench

.PHONY: report
report:
	mkdir -p $(BUILD)/report
	$(OPENROAD_PYTHON) scripts/latency_fanout_report.py --placed $(BUILD)/place.odb --routed $(BUILD)/closed.odb \
		--bench $(BENCH_LOGS) --run $(REPORT_RUN) --out $(BUILD)/report/latency-fanout.rst
