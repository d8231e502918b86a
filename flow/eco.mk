# the top's last timing violations, mended on its routed database by threshold flavour alone (flow/eco.tcl), so
# that no wire changes; the top's flavour recovery reads its result
build/srch_top/5_3_eco.sum: SETTINGS = $(ROUTE_SETTINGS)
build/srch_top/5_3_eco.sum: build/srch_top/5_2_route.odb flow/eco.tcl flow/timing.tcl flow/load.tcl \
  constraints/srch_top_func.sdc $(SLICE_LIBS) $(LIBS_SLOW) $(LIBS_FAST) FORCE
	$(update_sum)

build/srch_top/5_3_eco.odb: build/srch_top/5_3_eco.sum
	IN=build/srch_top/5_2_route.odb SDC=constraints/srch_top_func.sdc REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/eco.tcl $(log)

build/srch_top/6_final.sum: SETTINGS = $(TIMING_SETTINGS)
build/srch_top/6_final.sum: build/srch_top/5_4_recover.odb flow/final.tcl flow/timing.tcl flow/load.tcl \
  constraints/srch_top_func.sdc FORCE
	$(update_sum)

build/srch_top/6_final.odb: build/srch_top/6_final.sum
	IN=build/srch_top/5_4_recover.odb SDC=constraints/srch_top_func.sdc REPORTS=$(@D)/reports DESIGN=srch_top OUT=$@ \
	openroad -no_init -no_splash -exit flow/final.tcl $(log)
