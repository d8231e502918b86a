# ECO wake_irq: IRQ_STATUS and IRQ_ENABLE bit 5 on the released top. The frozen sources stay as they are; the patches
# here are applied to a copy, whose synthesis is the equivalence reference and gives the cell count that the ECO may
# use, and the change itself is a script on the released routed database
WAKE := build/eco/wake_irq
WAKE_SRC := $(WAKE)/src
WAKE_TOP := $(WAKE)/srch_top
WAKE_PATCHES := eco/wake_irq/rtl.patch eco/wake_irq/bench.patch eco/wake_irq/power.patch
WAKE_COMMON_RTL := $(COMMON_RTL:%=$(WAKE_SRC)/%)
WAKE_SLICE_RTL := $(SLICE_RTL:%=$(WAKE_SRC)/%)
WAKE_TOP_RTL := $(TOP_RTL:%=$(WAKE_SRC)/%)
WAKE_FLOPS := u_regs/irq_status\\[5\\]_reg u_regs/irq_enable\\[5\\]_reg u_regs/slices_on_last_reg

.PHONY: wake-irq wake-irq-synth bench-wake-irq

# the patched copy
$(WAKE)/src.sum: $(WAKE_PATCHES) $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(wildcard rtl/models/*.v) tb/srch_tb.sv \
  tests/power/srch_power_x.sv FORCE
	$(update_sum)

$(WAKE_SRC)/patched: $(WAKE)/src.sum
	rm -rf $(WAKE_SRC)
	mkdir -p $(WAKE_SRC)/tests
	cp -r rtl tb $(WAKE_SRC)/
	cp -r tests/power $(WAKE_SRC)/tests/
	for patch in $(WAKE_PATCHES); do patch -p1 -s -d $(WAKE_SRC) < $$patch || exit 1; done
	touch $@

# the top's settings, as for its own build
$(WAKE_TOP)/%: export MACRO_LEFS = $(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram7_128x64.lef $(SLICE_LEF)
$(WAKE_TOP)/%: export MACRO_LIBS_SLOW = $(TOP_MEMORY_LIBS) $(word 1,$(SLICE_LIBS))
$(WAKE_TOP)/%: export MACRO_LIBS_FAST = $(TOP_MEMORY_LIBS) $(word 2,$(SLICE_LIBS))
$(WAKE_TOP)/%: export MACRO_LIBS_TYPICAL = $(TOP_MEMORY_LIBS) $(word 3,$(SLICE_LIBS))
$(WAKE_TOP)/%: export TEST_PORTS = scan_en test_mode
$(WAKE_TOP)/%: export TOP_LAYER = M7
$(WAKE_TOP)/%: export RESET_GATE = and2

# synthesis of the patched RTL with the released flow, and the cells that it adds
$(WAKE_TOP)/1_synth.sum: SETTINGS = $(SYNTH_SETTINGS)
$(WAKE_TOP)/1_synth.sum: flow/synth.tcl eco/wake_irq/rtl.patch $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(LIBS_SLOW) FORCE
	$(update_sum)

$(WAKE_TOP)/1_synth.v: $(WAKE_TOP)/1_synth.sum $(WAKE_SRC)/patched
	DESIGN=srch_top OUT=$(@D) SOURCES="$(WAKE_COMMON_RTL) $(WAKE_SLICE_RTL) $(WAKE_TOP_RTL)" BLACKBOXES="srch_slice" \
	MACRO_LIBS="$(KIT_LIB)/fakeram7_2048x39.lib $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeram_256x64.lib" \
	yosys -c flow/synth.tcl $(log)

synth_cells = $$(awk '$$3 == "cells" && NF == 3 {count = $$1} END {print count}' $(1))
$(WAKE_TOP)/synth_cells.txt: $(WAKE_TOP)/1_synth.v build/srch_top/1_synth.v
	frozen=$(call synth_cells,build/srch_top/1_synth.stat.txt); patched=$(call synth_cells,$(WAKE_TOP)/1_synth.stat.txt); \
	echo "frozen $$frozen patched $$patched added $$((patched - frozen))" > $@
	cat $@

wake-irq-synth: $(WAKE_TOP)/synth_cells.txt

# the patched RTL and bench, as CI runs them
bench-wake-irq: $(WAKE_SRC)/patched
	signoff run -j $(THREADS) signoff/srch_top_wake_irq.toml --only lock,design,bench,coverage,mutants

# the ceiling of cells_added in the ECO's sign-off configuration was fixed from this count before the ECO ran
.PHONY: wake-irq-ceiling
wake-irq-ceiling: $(WAKE_TOP)/synth_cells.txt
	ceiling=$$(awk '/figure = "cells_added"/ {goal = 1} goal && $$1 == "max" {print $$3; exit}' signoff/srch_top_wake_irq.toml); \
	added=$$(awk '{print $$6}' $<); \
	if [ "$$ceiling" != "$$((2 * added))" ]; then \
	  echo "FAIL cells_added ceiling '$$ceiling' is not twice the $$added cells that the patched synthesis adds"; exit 1; \
	fi; \
	echo "PASS cells_added ceiling $$ceiling, twice the $$added cells that the patched synthesis adds"

# the change on release 1.1's routed top: new cells in free sites beside the register block, their nets and the
# nets that they join routed again, the new flops in the nearest clk chain
# the router works over the whole top, as the release's did, so the stage runs on its twelve threads
$(WAKE_TOP)/6_1_eco.sum $(WAKE_TOP)/6_1_eco.odb: private THREADS = 12

$(WAKE_TOP)/6_1_eco.sum: SETTINGS = $(ROUTE_SETTINGS)
$(WAKE_TOP)/6_1_eco.sum: build/srch_top/6_final.odb build/srch_top/3_3_scan.chains.txt eco/wake_irq/eco.tcl \
  flow/load.tcl $(WAKE_TOP)/synth_cells.txt FORCE
	$(update_sum)

$(WAKE_TOP)/6_1_eco.odb: $(WAKE_TOP)/6_1_eco.sum
	IN=build/srch_top/6_final.odb CHAINS=build/srch_top/3_3_scan.chains.txt REPORTS=$(@D)/reports OUT=$@ \
	openroad -no_init -no_splash -exit eco/wake_irq/eco.tcl $(log)

$(WAKE_TOP)/6_1_eco.chains.txt: $(WAKE_TOP)/6_1_eco.odb ;

# the release's flavour swaps, then its final stage, which finds no gap to fill
$(WAKE_TOP)/6_2_swap.sum: SETTINGS = $(ROUTE_SETTINGS)
$(WAKE_TOP)/6_2_swap.sum: $(WAKE_TOP)/6_1_eco.odb flow/eco.tcl flow/timing.tcl flow/load.tcl \
  constraints/srch_top_func.sdc $(SLICE_LIBS) $(LIBS_SLOW) $(LIBS_FAST) FORCE
	$(update_sum)

$(WAKE_TOP)/6_2_swap.odb: $(WAKE_TOP)/6_2_swap.sum
	IN=$(WAKE_TOP)/6_1_eco.odb SDC=constraints/srch_top_func.sdc REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/eco.tcl $(log)

$(WAKE_TOP)/6_final.sum: SETTINGS = $(TIMING_SETTINGS)
$(WAKE_TOP)/6_final.sum: $(WAKE_TOP)/6_2_swap.odb flow/final.tcl flow/timing.tcl flow/load.tcl \
  constraints/srch_top_func.sdc FORCE
	$(update_sum)

$(WAKE_TOP)/6_final.odb: $(WAKE_TOP)/6_final.sum
	IN=$(WAKE_TOP)/6_2_swap.odb SDC=constraints/srch_top_func.sdc REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/final.tcl $(log)

$(WAKE_TOP)/6_final.v $(WAKE_TOP)/6_final.spef $(WAKE_TOP)/6_final.def $(WAKE_TOP)/6_final.sdc: $(WAKE_TOP)/6_final.odb ;

$(WAKE_TOP)/6_final.gds.sum: SETTINGS = $(GDS_LEFS) $(GDS_CELLS) $(shell klayout -v)
$(WAKE_TOP)/6_final.gds.sum: $(WAKE_TOP)/6_final.odb build/srch_slice/6_final.gds flow/gds.py FORCE
	$(update_sum)

$(WAKE_TOP)/6_final.gds: $(WAKE_TOP)/6_final.gds.sum
	klayout -zz -rd kit=$(KIT) -rd design=srch_top -rd source=$(WAKE_TOP)/6_final.def -rd lefs="$(GDS_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd blocks=build/srch_slice/6_final.gds -rd out=$@ -r flow/gds.py \
	  > $(@D)/logs/6_final_gds.log 2>&1 || { tail -40 $(@D)/logs/6_final_gds.log; exit 1; }

wake-irq: $(WAKE_TOP)/6_final.gds

# views of the changed top, each corner's timing model in a session of its own
$(WAKE_TOP)/views/srch_top.lef.sum: SETTINGS = $(OPENROAD_SETTINGS)
$(WAKE_TOP)/views/srch_top.lef.sum: $(WAKE_TOP)/6_final.odb flow/abstract_lef.tcl flow/load.tcl FORCE
	$(update_sum)

$(WAKE_TOP)/views/srch_top.lef: $(WAKE_TOP)/views/srch_top.lef.sum
	DESIGN=srch_top IN=$(WAKE_TOP)/6_final.odb OUT=$@ openroad -no_init -no_splash -exit flow/abstract_lef.tcl $(log)

WAKE_LIBS := $(foreach corner,slow fast typical,$(WAKE_TOP)/views/srch_top_$(corner).lib)
$(WAKE_LIBS:=.sum): SETTINGS = $(TIMING_SETTINGS)
$(WAKE_LIBS:=.sum): $(WAKE_TOP)/6_final.odb constraints/srch_top_func.sdc flow/timing_model.tcl flow/timing.tcl \
  flow/load.tcl $(LIBS_SLOW) $(LIBS_FAST) $(LIBS_TYPICAL) FORCE
	$(update_sum)

$(WAKE_LIBS): $(WAKE_TOP)/views/srch_top_%.lib: $(WAKE_TOP)/views/srch_top_%.lib.sum
	DESIGN=srch_top CORNER=$* SDC=constraints/srch_top_func.sdc IN=$(WAKE_TOP)/6_final.odb \
	SPEF=$(WAKE_TOP)/6_final.spef OUT=$@ openroad -no_init -no_splash -exit flow/timing_model.tcl $(log)

# the hand-off of both levels with the changed top, read back as the release's
WAKE_HANDOFF := $(WAKE)/handoff
.PHONY: wake-irq-handoff wake-irq-signoff wake-irq-checks wake-irq-scan-sim wake-irq-xcheck wake-irq-power-cycle
.PHONY: wake-irq-flat-timing wake-irq-upf wake-irq-own wake-irq-ir-sum
wake-irq-handoff: $(WAKE_TOP)/6_final.gds $(WAKE_TOP)/views/srch_top.lef $(WAKE_LIBS) $(SLICE_LEF) $(SLICE_LIBS) \
  build/srch_slice/6_final.gds
	$(MAKE) handoff-views handoff-check pin-order HANDOFF_SOURCE_srch_top=$(WAKE_TOP) HANDOFF_DIR=$(WAKE_HANDOFF)

# sign-off of the changed top, after the slice's, and the drop of both levels added up
wake-irq-signoff: signoff-slice wake-irq-handoff wake-irq-ceiling
	status=0; signoff run -j $(THREADS) signoff/srch_top_wake_irq.toml $(SIGNOFF_ARGS) || status=$$?; \
	python3 scripts/ir_sum.py --slice build/signoff/srch_slice/report.json \
	  --top build/signoff/srch_top-wake_irq/report.json || status=1; exit $$status

# the project's own checks on the changed top's final netlist
wake-irq-checks: wake-irq-scan-sim wake-irq-xcheck wake-irq-power-cycle wake-irq-flat-timing wake-irq-upf wake-irq-own

wake-irq-scan-sim: $(WAKE_TOP)/6_final.v $(WAKE_TOP)/6_1_eco.chains.txt build/srch_slice/3_3_scan.odb \
  $(CELL_MODELS)/models.txt
	@mkdir -p $(WAKE)/checks
	$(ICARUS) -o $(WAKE)/checks/scan.vvp -s srch_top_scan_tb tests/scan/srch_scan_check.sv tests/scan/srch_top_scan_tb.sv \
	  $(WAKE_TOP)/6_final.v build/srch_slice/3_3_scan.v rtl/models/*.v $(CELL_MODELS)/*.v 2> $(WAKE)/checks/scan.compile.log
	vvp -n $(WAKE)/checks/scan.vvp $$($(call scan_plusargs,$(call chain_lengths,$(WAKE_TOP)/6_1_eco.chains.txt) \
	  $(foreach slice,0 1 2 3,$(call chain_lengths,build/srch_slice/3_3_scan.chains.txt)))) | tee $(WAKE)/checks/scan.log
	grep -q '^SCAN PASS' $(WAKE)/checks/scan.log

wake-irq-xcheck: $(WAKE_TOP)/6_final.v build/srch_slice/6_final.v $(CELL_MODELS)/models.txt
	@mkdir -p $(WAKE)/checks
	$(ICARUS) -o $(WAKE)/checks/xcheck.vvp -s srch_reset_x_tb tests/power/srch_reset_x_tb.sv $(WAKE_TOP)/6_final.v \
	  build/srch_slice/6_final.v rtl/models/*.v $(CELL_MODELS)/*.v 2> $(WAKE)/checks/xcheck.compile.log
	vvp -n $(WAKE)/checks/xcheck.vvp | tee $(WAKE)/checks/xcheck.log
	grep -q '^XCHECK PASS' $(WAKE)/checks/xcheck.log

# the power cases with the patched bench, and the patched synthesis's list of reset flops; the ECO's own bench run
# is among them, since it is the one that enables bit 5, so that irq is seen high across sleep and wake
WAKE_POWER_CASES := $(POWER_CASES) wake_irq
wake-irq-power-cycle: $(WAKE_TOP)/6_final.v build/srch_slice/6_final.v $(WAKE_TOP)/1_synth.v build/srch_slice/1_synth.v \
  $(WAKE_SRC)/patched $(CELL_MODELS)/models.txt
	@mkdir -p $(WAKE)/checks/power
	python3 scripts/power_state.py $(WAKE_TOP)/6_final.v build/srch_slice/6_final.v $(WAKE)/checks/power/srch_power_state.sv \
	  $(WAKE_TOP)/1_synth.v $(WAKE_TOP)/1_synth.resets.txt build/srch_slice/1_synth.v build/srch_slice/1_synth.resets.txt
	$(ICARUS) -o $(WAKE)/checks/power/power.vvp -s srch_tb -s srch_power_state $(WAKE_SRC)/tb/srch_tb.sv \
	  $(WAKE_SRC)/tests/power/srch_power_x.sv $(WAKE)/checks/power/srch_power_state.sv $(WAKE_TOP)/6_final.v \
	  build/srch_slice/6_final.v rtl/models/*.v $(CELL_MODELS)/*.v 2> $(WAKE)/checks/power/compile.log
	status=0; \
	for name in $(WAKE_POWER_CASES); do \
	  vvp -n $(WAKE)/checks/power/power.vvp +test=$$name > $(WAKE)/checks/power/$$name.raw 2>&1 & \
	done; \
	wait; \
	for name in $(WAKE_POWER_CASES); do \
	  grep -v '^WARNING' $(WAKE)/checks/power/$$name.raw | tee $(WAKE)/checks/power/$$name.log; \
	  grep -q '^BENCH PASS' $(WAKE)/checks/power/$$name.log && grep -q '^POWER PASS' $(WAKE)/checks/power/$$name.log || status=1; \
	done; \
	exit $$status

wake-irq-flat-timing: wake-irq-flat-timing-slow wake-irq-flat-timing-fast
wake-irq-flat-timing-%: build/srch_slice/6_final.odb $(WAKE_TOP)/6_final.odb
	@mkdir -p $(WAKE)/checks/flat
	CORNER=$* LIBS="$(if $(filter slow,$*),$(LIBS_SLOW),$(LIBS_FAST))" MEMORY_LIBS="$(MEMORY_LIBS)" \
	SLICE_NETLIST=build/srch_slice/6_final.v SLICE_SPEF=build/srch_slice/6_final.spef \
	TOP_NETLIST=$(WAKE_TOP)/6_final.v TOP_SPEF=$(WAKE_TOP)/6_final.spef \
	SDC=constraints/srch_top_func.sdc REPORTS=$(WAKE)/checks/flat sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	  | tee $(WAKE)/checks/flat/flat_$*.log
	grep -q '^PASS' $(WAKE)/checks/flat/flat_$*.log
	! grep -q '^FAIL' $(WAKE)/checks/flat/flat_$*.log

wake-irq-upf: upf/srch_top.upf $(WAKE_TOP)/6_final.v $(SLICE_LEF)
	python3 scripts/check_upf.py upf/srch_top.upf $(WAKE_TOP)/6_final.v --lef $(UPF_LEFS)

wake-irq-own: export MACRO_LEFS = $(KIT)/lef/fakeram7_2048x39.lef $(KIT)/lef/fakeram7_128x64.lef $(SLICE_LEF)
wake-irq-own: export MACRO_LIBS_SLOW = $(TOP_MEMORY_LIBS) $(word 1,$(SLICE_LIBS))
wake-irq-own: $(WAKE_TOP)/6_final.odb $(WAKE_TOP)/6_final.spef
	CORNER=slow SDC=constraints/srch_top_func.sdc IN=$(WAKE_TOP)/6_final.odb SPEF=$(WAKE_TOP)/6_final.spef \
	FLOPS="$(WAKE_FLOPS)" openroad -no_init -no_splash -exit eco/wake_irq/clock_arrival.tcl | tee $(WAKE)/checks/clock_arrival.log
	grep -q '^PASS' $(WAKE)/checks/clock_arrival.log
	! grep -q '^FAIL' $(WAKE)/checks/clock_arrival.log
	openroad -python -exit scripts/vt_share.py srch_top $(WAKE_TOP)/6_final.odb
	openroad -python -exit scripts/check_bumps.py $(WAKE_TOP)/6_final.odb

# the ECO is part of the hand-off and of the sign-off; its run follows the release's, since both are large
handoff: wake-irq-handoff
ci: bench-wake-irq
signoff: wake-irq-signoff wake-irq-checks
wake-irq-signoff: | signoff-top
