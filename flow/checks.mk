# checks of the project's own beside signoff: scan chains and their shift, four-state simulations and the targets
# that signoff does not measure; each prints PASS or FAIL lines and fails on a miss
.PHONY: scan-stitch scan-sim xcheck power-cycle own-checks flat-timing
.PHONY: scan-sim-slice scan-sim-top xcheck-rtl xcheck-netlist vt-share clock-tree bumps

LEVELS := srch_slice srch_top
CHECKS := build/dft
ICARUS := iverilog -g2012

# the kit's cell models in every flavour; Verilator takes the kit's flop primitives in any order within one edge, so
# a chain shifts through several flops a clock there, and the simulations run in Icarus
CELL_MODELS := $(CHECKS)/cells
$(CELL_MODELS)/models.txt: scripts/sim_cells.py
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py $(KIT)/verilog/stdcell $(@D) > $@

# chains, stitched by the flow after placement
scan-stitch: build/srch_slice/3_3_scan.odb build/srch_top/3_3_scan.odb
	$(foreach level,$(LEVELS),echo $(level); sed '/^$$/q' build/$(level)/3_3_scan.chains.txt;)

# shift at 100 MHz through every chain at once, lengths from the stitching reports; slice s carries the top's chains
# 3 + 2s and 4 + 2s
chain_lengths = $(shell awk '$$1 ~ /^[0-9]+$$/ && NF == 6 {print $$3}' $(1))
scan_plusargs = k=0; for length in $(1); do echo -n " +length$$k=$$length"; k=$$((k + 1)); done

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: build/srch_slice/3_3_scan.odb $(CELL_MODELS)/models.txt
	@mkdir -p $(CHECKS)/scan_sim
	$(ICARUS) -o $(CHECKS)/scan_sim/srch_slice.vvp -s srch_slice_scan_tb tests/scan/srch_scan_check.sv \
	  tests/scan/srch_slice_scan_tb.sv build/srch_slice/3_3_scan.v rtl/models/fakeram_256x64.v $(CELL_MODELS)/*.v \
	  2> $(CHECKS)/scan_sim/srch_slice.compile.log
	vvp -n $(CHECKS)/scan_sim/srch_slice.vvp \
	  $$($(call scan_plusargs,$(call chain_lengths,build/srch_slice/3_3_scan.chains.txt))) \
	  | tee $(CHECKS)/scan_sim/srch_slice.log
	grep -q '^SCAN PASS' $(CHECKS)/scan_sim/srch_slice.log

scan-sim-top: build/srch_slice/3_3_scan.odb build/srch_top/3_3_scan.odb $(CELL_MODELS)/models.txt
	@mkdir -p $(CHECKS)/scan_sim
	$(ICARUS) -o $(CHECKS)/scan_sim/srch_top.vvp -s srch_top_scan_tb tests/scan/srch_scan_check.sv \
	  tests/scan/srch_top_scan_tb.sv build/srch_top/3_3_scan.v build/srch_slice/3_3_scan.v rtl/models/*.v \
	  $(CELL_MODELS)/*.v 2> $(CHECKS)/scan_sim/srch_top.compile.log
	vvp -n $(CHECKS)/scan_sim/srch_top.vvp $$($(call scan_plusargs,$(call chain_lengths,build/srch_top/3_3_scan.chains.txt) \
	  $(foreach slice,0 1 2 3,$(call chain_lengths,build/srch_slice/3_3_scan.chains.txt)))) \
	  | tee $(CHECKS)/scan_sim/srch_top.log
	grep -q '^SCAN PASS' $(CHECKS)/scan_sim/srch_top.log

# no unknown control output after reset, on the RTL and on the synthesized netlists; the memories start unknown
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CELL_MODELS)/models.txt
	@mkdir -p $(CHECKS)/xcheck
	$(ICARUS) -gsupported-assertions -o $(CHECKS)/xcheck/rtl.vvp -s srch_reset_x_tb $(COMMON_RTL) rtl/models/*.v \
	  $(SLICE_RTL) $(TOP_RTL) tests/power/srch_reset_x_tb.sv $(CELL_MODELS)/*.v 2> $(CHECKS)/xcheck/rtl.compile.log
	vvp -n $(CHECKS)/xcheck/rtl.vvp | tee $(CHECKS)/xcheck/rtl.log
	grep -q '^XCHECK PASS' $(CHECKS)/xcheck/rtl.log

xcheck-netlist: build/srch_slice/1_synth.v build/srch_top/1_synth.v $(CELL_MODELS)/models.txt
	@mkdir -p $(CHECKS)/xcheck
	$(ICARUS) -o $(CHECKS)/xcheck/netlist.vvp -s srch_reset_x_tb tests/power/srch_reset_x_tb.sv build/srch_top/1_synth.v \
	  build/srch_slice/1_synth.v rtl/models/*.v $(CELL_MODELS)/*.v 2> $(CHECKS)/xcheck/netlist.compile.log
	vvp -n $(CHECKS)/xcheck/netlist.vvp | tee $(CHECKS)/xcheck/netlist.log
	grep -q '^XCHECK PASS' $(CHECKS)/xcheck/netlist.log

# the power cases on the final netlists (POWER_TOP_NETLIST and POWER_SLICE_NETLIST name others, such as the
# synthesized ones), every slice flop, latch and memory word made unknown while the slices are off, and every flop
# with a synchronous reset held to a known value once its reset has acted;
# POWER_FAULT=BIT holds that clamp bit of slice 0 open (bit 1 is pk_valid), a bad input on which every case must fail;
# the cases run side by side, each to a log of its own, and each is judged from its log once all have ended
POWER_TOP_NETLIST ?= build/srch_top/6_final.v
POWER_SLICE_NETLIST ?= build/srch_slice/6_final.v
POWER_CASES ?= sleep power_cycle power_load wake_irq
POWER_FAULT ?=

# synthesis lists the flops with a synchronous reset (1_synth.resets.txt), by the hierarchy of its own netlists
power-cycle: $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) build/srch_top/1_synth.v build/srch_slice/1_synth.v \
  $(CELL_MODELS)/models.txt
	@mkdir -p $(CHECKS)/power
	python3 scripts/power_state.py $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) $(CHECKS)/power/srch_power_state.sv \
	  build/srch_top/1_synth.v build/srch_top/1_synth.resets.txt build/srch_slice/1_synth.v \
	  build/srch_slice/1_synth.resets.txt
	$(ICARUS) -o $(CHECKS)/power/power.vvp -s srch_tb -s srch_power_state tb/srch_tb.sv tests/power/srch_power_x.sv \
	  $(CHECKS)/power/srch_power_state.sv $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) rtl/models/*.v \
	  $(CELL_MODELS)/*.v 2> $(CHECKS)/power/compile.log
	status=0; \
	for name in $(POWER_CASES); do \
	  vvp -n $(CHECKS)/power/power.vvp +test=$$name $(if $(POWER_FAULT),+clamp_fault=$(POWER_FAULT)) \
	    > $(CHECKS)/power/$$name.raw 2>&1 & \
	done; \
	wait; \
	for name in $(POWER_CASES); do \
	  grep -v '^WARNING' $(CHECKS)/power/$$name.raw | tee $(CHECKS)/power/$$name.log; \
	  grep -q '^BENCH PASS' $(CHECKS)/power/$$name.log && grep -q '^POWER PASS' $(CHECKS)/power/$$name.log || status=1; \
	done; \
	exit $$status

# the latest database of each level
STAGES := 3_2_detail_place 3_3_scan 4_cts 5_0_trunk 5_1_global_route 5_2_route 5_3_recover 5_3_eco 5_4_recover 6_final
latest = $(lastword $(wildcard $(foreach stage,$(STAGES),build/$(1)/$(stage).odb)))

own-checks: vt-share clock-tree bumps

vt-share:
	$(foreach level,$(LEVELS),openroad -python -exit scripts/vt_share.py $(level) $(call latest,$(level)) &&) true

# skew and insertion at the slow corner, held to their limits once the tree is built; the top's own pins see each
# slice early by the slice's own insertion, so its tree is judged flat, with the slices, in flat-timing
clock-tree: clock-tree-srch_slice
clock-tree-srch_slice: export MACRO_LEFS = $(KIT)/lef/fakeram_256x64.lef
clock-tree-srch_slice: export MACRO_LIBS_SLOW = $(KIT_LIB)/fakeram_256x64.lib
clock-tree-srch_top: export MACRO_LEFS = $(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram7_128x64.lef $(SLICE_LEF)
clock-tree-srch_top: export MACRO_LIBS_SLOW = $(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib \
  $(word 1,$(SLICE_LIBS))
clock-tree-%:
	@mkdir -p $(CHECKS)/$*
	CORNER=slow SDC=constraints/$*_func.sdc IN=$(call latest,$*) $(if $(findstring 6_final,$(call latest,$*)),SPEF=build/$*/6_final.spef) openroad -no_init -no_splash -exit scripts/clock_tree.tcl \
	  | tee $(CHECKS)/$*/clock_tree.log
	grep -q -e '^PASS' -e '^REPORT ONLY' $(CHECKS)/$*/clock_tree.log

bumps:
	openroad -python -exit scripts/check_bumps.py $(call latest,srch_top)

# flat timing of the routed levels, each slice copy as its own netlist and parasitics, one corner a session
MEMORY_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-%: build/srch_slice/6_final.odb build/srch_top/6_final.odb
	@mkdir -p $(CHECKS)/flat
	CORNER=$* LIBS="$(if $(filter slow,$*),$(LIBS_SLOW),$(LIBS_FAST))" MEMORY_LIBS="$(MEMORY_LIBS)" \
	SLICE_NETLIST=build/srch_slice/6_final.v SLICE_SPEF=build/srch_slice/6_final.spef \
	TOP_NETLIST=build/srch_top/6_final.v TOP_SPEF=build/srch_top/6_final.spef \
	SDC=constraints/srch_top_func.sdc REPORTS=$(CHECKS)/flat sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	  | tee $(CHECKS)/flat/flat_$*.log
	grep -q '^PASS' $(CHECKS)/flat/flat_$*.log
	! grep -q '^FAIL' $(CHECKS)/flat/flat_$*.log

# power measurements of the final databases, or of those in another build folder that RELEASE_SOURCE names
.PHONY: clock-cells leakage release-targets release-baseline
RELEASE_SOURCE ?= build
RELEASE_CHECKS := $(CHECKS)/release

# the cells of each level's clk tree, traced from the port to the register and macro clock pins
clock-cells: clock-cells-srch_slice clock-cells-srch_top

clock-cells-%: $(RELEASE_SOURCE)/%/6_final.odb $(LIBS_TYPICAL)
	@mkdir -p $(RELEASE_CHECKS)
	CLOCK=clk LIBS="$(LIBS_TYPICAL)" IN=$< OUT=$(RELEASE_CHECKS)/$*.clock_cells.tsv \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_cells.tcl | tee $(RELEASE_CHECKS)/$*.clock_cells.log

# cell leakage at SS and 100 C on the final netlists
# the top links each slice as its timing view, which has no leakage, so the top's figure is its own cells'
leakage: leakage-srch_slice leakage-srch_top
leakage-srch_slice: LEAKAGE_MEMORIES = $(KIT_LIB)/fakeram_256x64.lib
leakage-srch_top: LEAKAGE_MEMORIES = $(TOP_MEMORY_LIBS) $(RELEASE_SOURCE)/srch_slice/views/srch_slice_slow.lib
leakage-srch_top: $(RELEASE_SOURCE)/srch_slice/views/srch_slice_slow.lib

leakage-%: $(RELEASE_SOURCE)/%/6_final.v $(LIBS_SLOW)
	@mkdir -p $(RELEASE_CHECKS)
	DESIGN=$* LIBS="$(LIBS_SLOW)" MEMORY_LIBS="$(LEAKAGE_MEMORIES)" NETLISTS=$< \
	  sta -no_init -no_splash -threads 1 -exit scripts/leakage.tcl | tee $(RELEASE_CHECKS)/leakage_$*.log
	grep -q '^FIGURE leakage_cells_mw' $(RELEASE_CHECKS)/leakage_$*.log

# release 1.3's targets, held to the bounds that release 1.2 gave (scripts/release_targets.json)
# the target depends on neither sign-off run nor on flat timing, so that it runs whatever their verdicts, and so it
# must be ordered after them
RELEASE_REPORTS ?= build/signoff
RELEASE_TOP_RUN ?= srch_top
RELEASE_FLAT ?= $(CHECKS)/flat/flat_slow.log
release_targets = python3 scripts/release_targets.py --reports $(RELEASE_REPORTS) --top-run $(RELEASE_TOP_RUN) \
  --clock-cells $(RELEASE_CHECKS)/srch_top.clock_cells.tsv --flat $(RELEASE_FLAT)

# release 1.2's power was averaged over the whole workload run as it then stood, while sign-off now counts the peak
# window, so the power targets are judged on runs of each level's power check over that same stretch: from the start
# of the workload to the end of release 1.2's part of it (FIGURE base_end_ns)
AVERAGE := build/signoff-average
.PHONY: power-average
power-average: power-average-srch_slice power-average-srch_top

$(AVERAGE)/%.toml: signoff/%.toml
	@mkdir -p $(@D)
	sed -e 's/^from_ns = "peak_start_ns"$$/from_ns = 0/' -e 's/^to_ns = "peak_end_ns"$$/to_ns = "base_end_ns"/' $< > $@
	grep -q '^from_ns = 0$$' $@ && grep -q '^to_ns = "base_end_ns"$$' $@

power-average-%: $(AVERAGE)/%.toml
	signoff run -j $(THREADS) $< --only power --out $(AVERAGE)/$*
	grep -q '"power_mw"' $(AVERAGE)/$*/report.json

release-targets: clock-cells-srch_top power-average
	$(release_targets) --power-reports $(AVERAGE) | tee $(RELEASE_CHECKS)/release_targets.log

baseline_command = make release-baseline RELEASE_SOURCE=$(RELEASE_SOURCE) RELEASE_REPORTS=$(RELEASE_REPORTS) \
  RELEASE_TOP_RUN=$(RELEASE_TOP_RUN) RELEASE_FLAT=$(RELEASE_FLAT)

release-baseline: clock-cells-srch_top
	$(release_targets) --baseline --generated "$(baseline_command)"
