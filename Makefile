# Bluethroat-IFE build: ORFS synthesis, then the team's OpenROAD stages, one database each under build/

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8
# The detailed-route stages have their own thread count. At 14 threads the router's first pass
# took 43 minutes against 55 at 8, but its memory rose too (47.0 GB at the end of the first pass
# against 40.2 GB) and the route went on in swap on this 47 GB machine (run record 010), so the
# default stays at 8, which fits in memory. Pinned, as THREADS is.
ROUTE_THREADS ?= 8
# The ECO's detailed route has its own count, so that the routed database of either count can be
# taken through the ECO at the count that fits in memory.
ECO_THREADS ?= 8
# The detailed router runs with jemalloc in place of the C library's allocator. Under the C
# library's, each router thread's heap kept about 3 GB from which only about 0.55 GB was in use
# (malloc_stats at 30% of the first pass), so the router's memory only grew; jemalloc hands freed
# pages back, and the first half of the first pass gave the same violation counts (run record 014).
# A missing library stops the stage rather than routing without it.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER_MALLOC = $(if $(wildcard $(JEMALLOC)),LD_PRELOAD=$(JEMALLOC),$(error jemalloc not found at $(JEMALLOC): apt-get install libjemalloc2))
export QT_QPA_PLATFORM ?= offscreen
export PLACE_TIMING ?= 1

# ORFS runs serially: under make -j its rule for 1_2_yosys.v and 1_2_yosys.sdc starts yosys twice.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/orfs
ORFS_RESULTS = build/orfs/results/asap7/ife/base
OPENROAD = openroad -no_init -no_splash -exit
RTL = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))

# Kit settings that the stages read, taken from ORFS so that both see the same files
KIT_VARIABLES = TECH_LEF SC_LEF ADDITIONAL_LEFS WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS \
  PLACE_SITE MAKE_TRACKS TAP_CELL_NAME TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT SET_RC_TCL DONT_USE_CELLS \
  GDS_FILES KLAYOUT_TECH_FILE

# What every stage session reads besides its own script and database
SESSION = flow/scripts/session.tcl build/synth/kit.tcl constraints/func.sdc flow/tech/automotive.tcl

.PHONY: all synth floorplan pdn scan place cts groute route eco finish picture gds views signoff ci ci-bench ci-flow port-bench early check-floorplan ir-sources ir-estimate checks checks-bad clean FORCE
.PRECIOUS: build/%/inputs.sha build/%/ife.odb build/synth/kit.sha

all: cts

# Content stamps
# Each stage keeps a hash of what it reads, rewritten only when it changes, so a stage reruns when
# the content of an input changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: build/synth/ife.v

build/synth/inputs.sha: FORCE
	$(call stamp,flow/config.mk flow/scripts/register_names.tcl $(RTL) constraints/func.sdc flow/tech/automotive.tcl,\
	  $(shell yosys -V) BANDS=$(BANDS) VERILOG_FILES=$(VERILOG_FILES))

build/synth/ife.v: build/synth/inputs.sha
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth > build/synth/orfs.log 2>&1 || { tail -30 build/synth/orfs.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -E 'Chip area|cells$$' build/orfs/reports/asap7/ife/base/synth_stat.txt | tail -2

build/synth/kit.sha: FORCE
	$(call stamp,flow/config.mk,$(KIT_VARIABLES))

build/synth/kit.tcl: build/synth/kit.sha
	$(ORFS) $(addprefix print-,$(KIT_VARIABLES)) \
	  | sed -n -E 's/^([A-Z_0-9]+): (.*)$$/set env(\1) {\2}/p' > $@

# OpenROAD stages
# Each stage reads the database of the stage before it and writes its own.
floorplan: build/floorplan/ife.odb
pdn: build/pdn/ife.odb
scan: build/scan/ife.odb
place: build/place/ife.odb
cts: build/cts/ife.odb
groute: build/groute/ife.odb
route: build/route/ife.odb
eco: build/eco/ife.odb
finish: build/finish/ife.odb

floorplan_reads = build/synth/ife.v flow/pins/west.pins flow/pins/east.pins flow/pins/north.pins
pdn_reads = build/floorplan/ife.odb
scan_reads = build/pdn/ife.odb
place_reads = build/scan/ife.odb
cts_reads = build/place/ife.odb flow/scripts/late_branches.tcl
groute_reads = build/cts/ife.odb flow/scripts/clock_nets.tcl
route_reads = build/groute/ife.odb flow/scripts/clock_nets.tcl
eco_reads = build/route/ife.odb flow/scripts/extract.tcl flow/scripts/eco_route.tcl flow/scripts/late_branches.tcl \
  flow/scripts/useful_skew.tcl
# The post-route ECO runs between routing and finishing: a repair on the extracted wires and then
# an incremental route. ECO=0 finishes the routed database as it is, ECO=1 after the ECO.
ECO ?= 1
finish_source = $(if $(filter 0,$(ECO)),route,eco)
finish_reads = build/$(finish_source)/ife.odb
finish_settings = FINISH_SOURCE=$(finish_source)
place_settings = PLACE_TIMING=$(PLACE_TIMING)
route_threads = $(ROUTE_THREADS)
# With the ECO, the route stage's router makes two passes and the ECO's route finishes the wiring.
route_passes = $(if $(filter 0,$(ECO)),all,2)
route_settings = ALLOCATOR=jemalloc ROUTE_PASSES=$(route_passes)
route_env = $(ROUTER_MALLOC) ROUTE_PASSES=$(route_passes)
eco_settings = ECO_THREADS=$(ECO_THREADS) ALLOCATOR=jemalloc

build/floorplan/inputs.sha: $(floorplan_reads)
build/pdn/inputs.sha: $(pdn_reads)
build/scan/inputs.sha: $(scan_reads)
build/place/inputs.sha: $(place_reads)
build/cts/inputs.sha: $(cts_reads)
build/groute/inputs.sha: $(groute_reads)
build/route/inputs.sha: $(route_reads)
build/eco/inputs.sha: $(eco_reads)
build/finish/inputs.sha: $(finish_reads)
build/finish/ife.def build/finish/ife.spef build/finish/ife.v build/finish/ife_pg.v: build/finish/ife.odb

build/%/inputs.sha: FORCE | build/synth/ife.v build/synth/kit.tcl
	$(call stamp,$($*_reads) flow/scripts/$*.tcl $(SESSION),$(shell openroad -version) THREADS=$(or $($*_threads),$(THREADS)) $($*_settings))

build/%/ife.odb: build/%/inputs.sha
	$($*_env) FINISH_SOURCE=$(finish_source) THREADS=$(or $($*_threads),$(THREADS)) $(OPENROAD) flow/scripts/$*.tcl > build/$*/ife.log 2>&1 || { tail -40 build/$*/ife.log; exit 1; }
	grep -E '^[A-Z][A-Za-z0-9 ]*: ' build/$*/ife.log || true

# Post-route ECO
# The ECO extracts the routed database in a session of its own and reads that SPEF. Its repair
# writes build/eco/repaired.odb; then the detailed route reads that. The routing script removes
# the kept wires that can stop the router on DRT-1231 before it routes; should an attempt still
# stop on a pin without access point, the pin's net is routed again in a further attempt, and
# the log names each such attempt.
ECO_ATTEMPTS = 5
define eco_pass
	EXTRACT_DB=build/$(2)/ife.odb EXTRACT_SPEF=build/$(1)/route.spef $(OPENROAD) flow/scripts/extract.tcl \
	  > build/$(1)/extract.log 2>&1 || { tail -20 build/$(1)/extract.log; exit 1; }
	ECO_STAGE=$(1) $(OPENROAD) flow/scripts/eco.tcl > build/$(1)/ife.log 2>&1 || { tail -40 build/$(1)/ife.log; exit 1; }
	grep -E '^[A-Z][A-Za-z0-9 ]*: ' build/$(1)/ife.log || true
	rm -f build/$(1)/no_access.txt build/$(1)/route_*.log
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  log=build/$(1)/route_$$attempt.log; \
	  if $(ROUTER_MALLOC) ECO_STAGE=$(1) ECO_NO_ACCESS=build/$(1)/no_access.txt THREADS=$(ECO_THREADS) \
	    $(OPENROAD) flow/scripts/eco_route.tcl > $$log 2>&1; then \
	    grep -E '^[A-Z][A-Za-z0-9 ]*: ' $$log; exit 0; \
	  fi; \
	  pins=$$(sed -n -E 's/^\[ERROR DRT-1231\] Pin (.*) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ]; then tail -20 $$log; exit 1; fi; \
	  echo "ECO route attempt $$attempt: no access point on $$pins"; \
	  echo "$$pins" >> build/$(1)/no_access.txt; \
	done; \
	echo "ECO route: no clean route in $(ECO_ATTEMPTS) attempts"; exit 1
endef

build/eco/ife.odb: build/eco/inputs.sha
	$(call eco_pass,eco,route)

# Kit files as ORFS resolved them, for the rules below that run outside OpenROAD
kit = $(shell sed -n -E 's/^set env\($(1)\) \{(.*)\}$$/\1/p' build/synth/kit.tcl)

# GDS
# KLayout merges the finished DEF with the kit's cell layouts through ORFS's own script. It finds
# the LEFs, and with them the vias, relative to the DEF's folder, and a via it cannot resolve is
# dropped with only a warning, so the layer file is generated against build/finish and a warning
# of a via or a cell that the LEFs lack stops the rule. The SRAM models have no layout and stay
# empty cells.
gds: build/gds/ife.gds

gds_reads = build/finish/ife.def build/synth/kit.tcl

build/gds/inputs.sha: $(gds_reads) FORCE
	$(call stamp,$(gds_reads),$(shell klayout -v))

build/gds/ife.gds: build/gds/inputs.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(call kit,KLAYOUT_TECH_FILE) \
	  --output build/gds/klayout.lyt --reference-dir build/finish \
	  --lef-files $(call kit,TECH_LEF) $(call kit,SC_LEF) $(call kit,ADDITIONAL_LEFS)
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=ife -rd in_def=build/finish/ife.def \
	  -rd in_files="$(call kit,GDS_FILES)" -rd seal_file= -rd layer_map= -rd tech_file=build/gds/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > build/gds/ife.log 2>&1 || { tail -20 build/gds/ife.log; exit 1; }
	! grep -E 'Cannot determine routing layers for via|Macro not found in LEF' build/gds/ife.log
	ls -l $@

# Layout picture
# The README's copy is reduced with ImageMagick to keep the repository small.
picture: runs/routed.png

runs/routed.png: build/finish/ife.png
	convert $< -resize 720x -colors 64 -strip $@

build/finish/ife.png: build/finish/ife.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/scripts/picture.tcl > build/finish/picture.log 2>&1 \
	  || { tail -20 build/finish/picture.log; exit 1; }

# Hand-off views
# One OpenROAD session a corner, since a session with several corners mixes their clock-to-output.
views: build/views/ife_SS.lib build/views/ife_TT.lib build/views/ife_FF.lib

views_reads = build/finish/ife.odb build/finish/ife.spef flow/scripts/views.tcl constraints/func.sdc \
  flow/tech/automotive.tcl build/synth/kit.tcl

build/views/inputs.sha: $(views_reads) FORCE
	$(call stamp,$(views_reads),$(shell openroad -version) THREADS=$(THREADS))

build/views/ife_%.lib: build/views/inputs.sha
	VIEW_CORNER=$* $(OPENROAD) flow/scripts/views.tcl > build/views/ife_$*.log 2>&1 || { tail -20 build/views/ife_$*.log; exit 1; }
	grep '^Views' build/views/ife_$*.log

build/views/ife.lef: build/views/ife_SS.lib

# Supply connectivity
# Each net's check takes over a minute, so the two run beside the later stages under make -j.
build/pdn/%.grid: build/pdn/ife.odb
	GRID_NET=$* $(OPENROAD) flow/scripts/check_grid.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep PSM-0040 $@.log
	touch $@

# Sign-off
# The whole signoff run on the finished layout, the drop once more with one source point a bump,
# and the project's own checks on the same database, side by side (they write to separate
# folders), each to its own log, printed in that order when all have ended. The target fails if
# any of them failed. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The GDS and the nine view sessions, each a session of its own, run side by side first.
signoff: build/finish/ife.odb
	$(MAKE) --no-print-directory -j4 build/gds/ife.gds views
	@mkdir -p build/signoff; status=0; start=$$(date +%s); \
	signoff run signoff/ife.toml $(SIGNOFF_FLAGS) --out build/signoff/ife > build/signoff/whole.log 2>&1 & whole=$$!; \
	signoff run signoff/ife.toml --only power,ir -D bumps=point --out build/signoff/ir-point \
	  > build/signoff/ir-point.log 2>&1 & point=$$!; \
	$(MAKE) --no-print-directory checks CHECK_DB=build/finish/ife.odb \
	  SPEF_SS=build/finish/ife.spef SPEF_FF=build/finish/ife.spef > build/signoff/checks.log 2>&1 & checks=$$!; \
	wait $$whole || status=1; wait $$point || status=1; wait $$checks || status=1; \
	cat build/signoff/whole.log build/signoff/ir-point.log build/signoff/checks.log; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min after the layout was built"; \
	exit $$status

# Continuous integration
# Synthesis and the stages through placement stop on their own checks. Then the supplies, the
# early sign-off run and the floorplan check judge the databases. Placement runs without timing
# here to keep the run near 15 minutes: run it as make -j4 ci-flow.
ci-flow: PLACE_TIMING = 0
ci-flow: build/pdn/VDD.grid build/pdn/VSS.grid early check-floorplan

early: build/place/ife.odb
	signoff run signoff/ife.toml --early build/place/ife.odb

check-floorplan: build/place/ife.odb
	CHECK_DB=build/place/ife.odb $(OPENROAD) flow/scripts/check_floorplan.tcl > build/place/check_floorplan.log 2>&1 \
	  || { grep -v '^pass' build/place/check_floorplan.log | tail -40; exit 1; }
	tail -1 build/place/check_floorplan.log

# The README's test command: the automotive set-up against the installed kit, then the bench
# with its mutants and coverage beside the flow through placement. The two share no file, so they
# run side by side; each stops the target on its own failure.
ci:
	tclsh flow/tech/derive_automotive.tcl
	git diff --exit-code flow/tech/automotive.tcl
	$(MAKE) -j5 ci-bench ci-flow port-bench

ci-bench:
	signoff run signoff/ife.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci

# The safety port alone, with a main reset that its flops see at different sclk edges. It deposits
# into the port's flops, which a bench of the flat netlist cannot do, so it has a testbench of its own.
PORT_BENCH = build/port_bench/ife_safety_port_tb
PORT_SOURCES = rtl/ife_pkg.sv rtl/ife_sync.sv rtl/ife_safety_port.sv tb/ife_safety_port_tb.sv

port-bench: $(PORT_BENCH)
	$(PORT_BENCH) > build/port_bench/run.log 2>&1 || true
	grep -E '^(FAIL|INFO|ERROR|BENCH)' build/port_bench/run.log | tail -n 30
	grep -q '^BENCH PASS' build/port_bench/run.log

$(PORT_BENCH): $(PORT_SOURCES)
	mkdir -p $(@D)
	timeout 600 verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ife_safety_port_tb -Mdir $(@D) -o $(@F) $(PORT_SOURCES) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Bump feed points for sign-off's drop check, and the placer's own drop estimate before routing
ir-sources: build/pdn/ife.odb
	PDN_DB=build/pdn/ife.odb $(OPENROAD) flow/scripts/ir_sources.tcl

ir-estimate: build/place/ife.odb
	PLACED_DB=build/place/ife.odb $(OPENROAD) flow/scripts/ir_estimate.tcl > build/place/ir_estimate.log 2>&1
	grep '^IR ' build/place/ir_estimate.log

# Project checks
# What sign-off does not measure, judged on CHECK_DB: scan shift, unknowns after reset, SLVT
# share, skew, utilization, derates, clock layers, clock transitions at SS and FF and the
# reserved M7 tracks. make check-NAME runs one, writes build/checks/NAME.rpt and prints its CHECK
# line; a check that stops before its verdict fails. make bad-NAME runs it on a faulty copy of
# its input and passes only when the check fails there.
CHECK_DB ?= build/finish/ife.odb
SCAN_DB ?= build/scan/ife.odb
CHAINS ?= build/scan/chains.txt
CHECK_NAMES = scan_shift xprop slvt_share skew utilization derates clock_layers clock_slew reserved_m7 lef_m7
CHECK_TIMEOUT = timeout 900

# The skew check estimates parasitics from placement unless given a SPEF for each corner. The
# clock transition check fails without them, unless CLOCK_SLEW_ESTIMATE=1 asks for estimates.
SPEF_SS ?=
SPEF_FF ?=
CLOCK_SLEW_ESTIMATE ?= 0
SIM_MODELS = build/checks/cells.v flow/checks/clock_gate.v build/checks/fakeram.v

checks:
	@failed=0; for name in $(CHECK_NAMES); do $(MAKE) --no-print-directory check-$$name || failed=1; done; exit $$failed

checks-bad:
	@failed=0; for name in $(CHECK_NAMES); do $(MAKE) --no-print-directory bad-$$name || failed=1; done; exit $$failed

check-%:
	@mkdir -p build/checks
	@status=0; $(MAKE) --no-print-directory run-$* > build/checks/$*.log 2>&1 || status=$$?; \
	  line=$$(grep '^CHECK $* ' build/checks/$*.log | tail -1 || true); \
	  if [ -z "$$line" ]; then tail -15 build/checks/$*.log; line="CHECK $* FAIL stopped before its verdict, see build/checks/$*.log"; fi; \
	  if [ $$status -ne 0 ] && [[ "$$line" == "CHECK $* PASS "* ]]; then line="CHECK $* FAIL exited with status $$status after passing"; fi; \
	  echo "$$line"; [[ "$$line" == "CHECK $* PASS "* ]]

bad-%:
	@mkdir -p build/checks/bad
	@$(MAKE) --no-print-directory run-bad-$* > build/checks/bad/$*.log 2>&1 || true; \
	  line=$$(grep '^CHECK $* ' build/checks/bad/$*.log | tail -1 || true); \
	  if [ -z "$$line" ]; then tail -15 build/checks/bad/$*.log; echo "bad-$*: the check stopped before its verdict"; exit 1; fi; \
	  echo "bad input: $$line"; [[ "$$line" == "CHECK $* FAIL "* ]]

# Simulation inputs
# Cell models come from the kit's Liberty functions. The SRAM models lose their timing blocks,
# which Icarus cannot parse. A database's netlist leaves out taps, fillers and decaps.
build/checks/cells.v: flow/checks/cell_models.tcl build/synth/kit.tcl
	CELL_MODELS=$@ TMPDIR=/tmp yosys -q -c $<

build/checks/fakeram.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	sed '/^ *specify/,/^ *endspecify/d' $^ > $@

build/checks/database.sha: FORCE
	$(call stamp,$(CHECK_DB),$(CHECK_DB))

build/checks/ife.v: build/checks/database.sha flow/checks/netlist.tcl
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$@ $(OPENROAD) flow/checks/netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

verilate = mkdir -p $(@D) && timeout 1800 verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-SPECIFYIGN --top-module scan_shift_tb -Mdir $(@D) -o $(@F) flow/checks/scan_shift_tb.sv $< $(SIM_MODELS) \
  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
icarus = $(CHECK_TIMEOUT) iverilog -g2012 -s xprop_tb -o $@ flow/checks/xprop_tb.sv $< $(SIM_MODELS)

build/checks/scan_shift/scan_shift: build/checks/ife.v $(SIM_MODELS) flow/checks/scan_shift_tb.sv
	$(verilate)

build/checks/xprop/sim: build/checks/ife.v $(SIM_MODELS) flow/checks/xprop_tb.sv
	@mkdir -p $(@D)
	$(icarus)

# Checks
run-scan_shift: build/checks/scan_shift/scan_shift
	$(CHECK_TIMEOUT) $< +chains=$(CHAINS) | tee build/checks/scan_shift.rpt

run-xprop: build/checks/xprop/sim
	$(CHECK_TIMEOUT) vvp -n $< | tee build/checks/xprop.rpt

run-slvt_share run-utilization run-clock_layers run-reserved_m7: run-%:
	CHECK_DB=$(CHECK_DB) SCAN_DB=$(SCAN_DB) CHECK_REPORT=build/checks/$*.rpt $(CHECK_TIMEOUT) $(OPENROAD) flow/checks/$*.tcl

run-skew:
	CHECK_DB=$(CHECK_DB) SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) SKEW_DIR=build/checks/skew CHECK_REPORT=build/checks/skew.rpt $(CHECK_TIMEOUT) tclsh flow/checks/skew.tcl

run-clock_slew:
	CHECK_DB=$(CHECK_DB) SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) CLOCK_SLEW_ESTIMATE=$(CLOCK_SLEW_ESTIMATE) CLOCK_SLEW_DIR=build/checks/clock_slew \
	  CHECK_REPORT=build/checks/clock_slew.rpt $(CHECK_TIMEOUT) tclsh flow/checks/clock_slew.tcl

run-derates:
	SDC_DIR=constraints DERATE_DIR=build/checks/derates CHECK_REPORT=build/checks/derates.rpt $(CHECK_TIMEOUT) tclsh flow/checks/derates.tcl

# Bad inputs
.PRECIOUS: build/checks/bad/%.odb build/checks/bad/%.v

# Each is a scratch copy of the checked input with one fault (flow/checks/faults.tcl), or an SDC
# copy that has lost the clock derate.
build/checks/bad/%.odb: build/checks/database.sha flow/checks/faults.tcl
	@mkdir -p $(@D)
	FAULT=$* FAULT_DB=$(if $(filter utilization,$*),$(SCAN_DB),$(CHECK_DB)) FAULT_OUT=$@ CHAINS=$(CHAINS) $(OPENROAD) flow/checks/faults.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

build/checks/bad/%.v: build/checks/bad/%.odb flow/checks/netlist.tcl
	CHECK_DB=$< CHECK_NETLIST=$@ $(OPENROAD) flow/checks/netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

build/checks/bad/scan_shift/scan_shift: build/checks/bad/scan_shift.v $(SIM_MODELS) flow/checks/scan_shift_tb.sv
	$(verilate)

build/checks/bad/xprop/sim: build/checks/bad/xprop.v $(SIM_MODELS) flow/checks/xprop_tb.sv
	@mkdir -p $(@D)
	$(icarus)

build/checks/bad/constraints/func.sdc: constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	sed '/set_timing_derate -late -cell_delay -clock/d' constraints/func.sdc > $@
	cp constraints/shift.sdc $(@D)/shift.sdc

run-bad-scan_shift: build/checks/bad/scan_shift/scan_shift
	$(CHECK_TIMEOUT) $< +chains=$(CHAINS) | tee build/checks/bad/scan_shift.rpt

run-bad-xprop: build/checks/bad/xprop/sim
	$(CHECK_TIMEOUT) vvp -n $< | tee build/checks/bad/xprop.rpt

run-bad-slvt_share run-bad-clock_layers run-bad-reserved_m7: run-bad-%: build/checks/bad/%.odb
	CHECK_DB=$< CHECK_REPORT=build/checks/bad/$*.rpt $(CHECK_TIMEOUT) $(OPENROAD) flow/checks/$*.tcl

run-bad-utilization: build/checks/bad/utilization.odb
	CHECK_DB=$(CHECK_DB) SCAN_DB=$< CHECK_REPORT=build/checks/bad/utilization.rpt $(CHECK_TIMEOUT) $(OPENROAD) flow/checks/utilization.tcl

run-bad-skew: build/checks/bad/skew.odb
	CHECK_DB=$< SKEW_DIR=build/checks/bad/skew CHECK_REPORT=build/checks/bad/skew.rpt $(CHECK_TIMEOUT) tclsh flow/checks/skew.tcl

# The faulty copy keeps every net, so it is read with the given SPEFs, or else with estimates.
run-bad-clock_slew: build/checks/bad/clock_slew.odb
	CHECK_DB=$< SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) CLOCK_SLEW_ESTIMATE=1 CLOCK_SLEW_DIR=build/checks/bad/clock_slew \
	  CHECK_REPORT=build/checks/bad/clock_slew.rpt $(CHECK_TIMEOUT) tclsh flow/checks/clock_slew.tcl

run-bad-derates: build/checks/bad/constraints/func.sdc
	SDC_DIR=$(<D) DERATE_DIR=build/checks/bad/derates CHECK_REPORT=build/checks/bad/derates.rpt $(CHECK_TIMEOUT) tclsh flow/checks/derates.tcl

clean:
	rm -rf build/orfs build/synth build/floorplan build/pdn build/scan build/place build/cts build/groute build/route build/finish build/gds build/views build/checks build/eco build/handoff build/reports build/integration

FORCE:
include flow/handoff.mk
include flow/integration.mk
