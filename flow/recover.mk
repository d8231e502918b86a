# leakage recovered on each level's routed database by threshold flavour alone (flow/recover.tcl), so that no wire
# changes; each level's final stage reads its result
RECOVER_INPUTS = flow/recover.tcl flow/timing.tcl flow/load.tcl $(LIBS_SLOW) $(LIBS_FAST) $(LIBS_TYPICAL)

# the slice keeps the worst slack of each port, so that the views on which the top was closed stay as they are
SLICE_RECOVER_SETTINGS := KEEP_PORT_SLACK=1

build/srch_slice/5_3_recover.sum: SETTINGS = $(TIMING_SETTINGS) $(SLICE_RECOVER_SETTINGS)
build/srch_slice/5_3_recover.sum: build/srch_slice/5_2_route.odb $(RECOVER_INPUTS) constraints/srch_slice_func.sdc FORCE
	$(update_sum)

build/srch_slice/5_3_recover.odb: build/srch_slice/5_3_recover.sum
	$(SLICE_RECOVER_SETTINGS) IN=build/srch_slice/5_2_route.odb SDC=constraints/srch_slice_func.sdc REPORTS=$(@D)/reports \
	DESIGN=srch_slice OUT=$@ openroad -no_init -no_splash -exit flow/recover.tcl $(log)

build/srch_slice/6_final.sum: SETTINGS = $(TIMING_SETTINGS)
build/srch_slice/6_final.sum: build/srch_slice/5_3_recover.odb flow/final.tcl flow/timing.tcl flow/load.tcl \
  constraints/srch_slice_func.sdc FORCE
	$(update_sum)

build/srch_slice/6_final.odb: build/srch_slice/6_final.sum
	IN=build/srch_slice/5_3_recover.odb SDC=constraints/srch_slice_func.sdc REPORTS=$(@D)/reports DESIGN=srch_slice OUT=$@ \
	openroad -no_init -no_splash -exit flow/final.tcl $(log)

# the top after its repair ECO, timed with the slice's routed views
build/srch_top/5_4_recover.sum: SETTINGS = $(TIMING_SETTINGS)
build/srch_top/5_4_recover.sum: build/srch_top/5_3_eco.odb $(RECOVER_INPUTS) constraints/srch_top_func.sdc $(SLICE_LIBS) FORCE
	$(update_sum)

build/srch_top/5_4_recover.odb: build/srch_top/5_4_recover.sum
	IN=build/srch_top/5_3_eco.odb SDC=constraints/srch_top_func.sdc REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/recover.tcl $(log)
