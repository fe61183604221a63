# -----------------------------------------------------------------------------
# Makefile  Build targets for the slice and the top
# -----------------------------------------------------------------------------
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4
OPENROAD  ?= openroad

# -----------------------------------------------------------------------------
# Flow settings given on the command line
# -----------------------------------------------------------------------------
# The kit's own list is replaced here because the platform overwrites one set
# in a design's configuration. DFFHQx4 has no scan twin; without it every
# flop maps to DFFHQNx1, which SDFHx1 can replace in place.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The top reads SLVT for its bounded swap after placement alone
# (flow/htc/slvt_swap.tcl)
TOP_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL
# The slice reads SLVT for its clock tree alone (flow/htc_slice/clock_tree.tcl)
SLICE_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

# Sources as the design descriptions list them
PYTHON     ?= python3
design_files = $(shell cd $(ROOT) && $(PYTHON) -c 'import glob, json; \
  print(" ".join("$(ROOT)/" + f for p in json.load(open("designs/$(1).json"))["files"] for f in sorted(glob.glob(p))))')
SLICE_RTL ?= $(call design_files,htc_slice)
TOP_RTL   ?= $(call design_files,htc)

# ORFS works under build/flow; the databases and netlists that sign-off
# reads are copied to build/LEVEL/VARIANT
VARIANT    ?= base
SLICE_WORK  = $(ROOT)/build/flow/htc_slice
TOP_WORK    = $(ROOT)/build/flow/htc
SLICE_OUT   = $(SLICE_WORK)/results/asap7/htc_slice/base
TOP_OUT     = $(TOP_WORK)/results/asap7/htc/base
SLICE_FILES = $(ROOT)/build/htc_slice/$(VARIANT)
TOP_FILES   = $(ROOT)/build/htc/$(VARIANT)

# The detailed router stops after its iteration N, so iterations 0 to N
# run. The slice routes clean at the flow's own limit of 64 (iteration 6,
# 2 h 5 min on 8 threads). The top has run iteration 0 only, 1 h 54 min on
# 6 threads, and its GDS carries the violations left. Antenna repair,
# which would route again, runs only with the flow's own limit.
SLICE_ROUTE_END_ITERATION ?= 64
TOP_ROUTE_END_ITERATION   ?= 0
route_settings = DETAILED_ROUTE_END_ITERATION=$(1) \
  SKIP_ANTENNA_REPAIR_POST_DRT=$(if $(filter 64,$(1)),0,1)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(ROOT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)"
ORFS_SLICE = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/htc_slice/config.mk DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  WORK_HOME=$(SLICE_WORK) SLICE_RTL="$(SLICE_RTL)" \
  $(call route_settings,$(SLICE_ROUTE_END_ITERATION))
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/htc/config.mk DONT_USE_CELLS="$(TOP_DONT_USE)" \
  WORK_HOME=$(TOP_WORK) TOP_RTL="$(TOP_RTL)" \
  $(call route_settings,$(TOP_ROUTE_END_ITERATION))

.PHONY: slice-synth slice-synth-db slice-floorplan slice-gp slice-resized slice-place slice-cts slice-route slice-final \
  slice-droute slice-finish slice-copy slice-eco \
  slice-checks slice-report slice-tree-report slice-views slice-view-sdc slice-image top-synth top-synth-db top-floorplan top-place top-cts top-cts-again top-tree-report top-ir top-grt top-route top-final top-abstract top-view-sdc top-views top-report top-image top-checks ci-flow clean-slice clean-top

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
slice-synth:
	$(ORFS_SLICE) synth
	mkdir -p $(SLICE_FILES)
	cp $(SLICE_OUT)/1_2_yosys.v $(SLICE_FILES)/synth.v

# The synthesized slice as an unplaced database in build/htc_slice/synth,
# which signoff run signoff/htc_slice.toml -D variant=synth --only rtl
# compares with the RTL before placement
slice-synth-db: slice-synth
	mkdir -p $(ROOT)/build/htc_slice/synth
	cp $(SLICE_FILES)/synth.v $(ROOT)/build/htc_slice/synth/synth.v
	@lefs="$$($(ORFS_SLICE) print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')"; \
	HTC_NETLIST=$(ROOT)/build/htc_slice/synth/synth.v HTC_TOP=htc_slice HTC_LEFS="$$lefs" \
	  HTC_DB=$(ROOT)/build/htc_slice/synth/final.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(ROOT)/build/htc_slice/synth/netlist_db.log $(ROOT)/flow/lib/netlist_db.tcl > /dev/null

slice-floorplan: slice-synth
	$(ORFS_SLICE) floorplan

slice-gp: slice-synth
	$(ORFS_SLICE) $(SLICE_OUT)/3_3_place_gp.odb
	cp $(SLICE_OUT)/3_3_place_gp.odb $(SLICE_FILES)/placed.odb

# Global placement and the resize step's buffering, without detailed
# placement or repair
slice-resized: slice-synth
	$(ORFS_SLICE) $(SLICE_OUT)/3_4_place_resized.odb
	cp $(SLICE_OUT)/3_4_place_resized.odb $(SLICE_FILES)/placed.odb

# Placement ends with a setup repair on ideal clocks, so that the placed
# figures show what is left after sizing
slice-place: slice-synth
	$(ORFS_SLICE) place place_repair_timing
	cp $(SLICE_OUT)/3_6_place_repair_timing.odb $(SLICE_FILES)/placed.odb

# The tree starts from the repaired placement, which ORFS would otherwise
# leave aside for its own copy of the detailed placement
slice-cts: slice-place
	cp -p $(SLICE_OUT)/3_6_place_repair_timing.odb $(SLICE_OUT)/3_place.odb
	$(ORFS_SLICE) cts

slice-route: slice-cts
	$(ORFS_SLICE) route

slice-final: slice-route
	$(ORFS_SLICE) finish
	$(MAKE) --no-print-directory slice-copy
	$(if $(filter 1,$(SLICE_ECO)),$(MAKE) --no-print-directory slice-eco)

# Detailed route and the final stages on the databases already in the work
# folder, whatever their dates. The flow's own targets would start again
# from synthesis once a library copy in its objects folder is renewed.
slice-droute:
	$(ORFS_SLICE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-finish:
	$(ORFS_SLICE) do-finish do-gds
	$(MAKE) --no-print-directory slice-copy
	$(if $(filter 1,$(SLICE_ECO)),$(MAKE) --no-print-directory slice-eco)

slice-copy:
	cp $(SLICE_OUT)/6_final.odb $(SLICE_FILES)/final.odb
	cp $(SLICE_OUT)/6_final.gds $(SLICE_FILES)/final.gds
	cp $(SLICE_OUT)/6_final.spef $(SLICE_FILES)/final.spef
	cp $(SLICE_OUT)/6_final.v $(SLICE_FILES)/final.v

# Post-route ECO on the routed slice of the flow: slew, setup and hold
# repair on its extracted parasitics (flow/lib/eco_timing.tcl), detailed
# route of the changed nets and fill (eco_route.tcl), then the flow's own
# final report and GDS in its variant eco. The result becomes final.odb,
# .gds, .spef and .v, and the routed slice before it stays beside them as
# pre_eco.*. ASAP7 has one set of extraction rules, so one SPEF serves both
# corners; a sign-off run's parasitics/slow.spef and fast.spef can be given
# instead (SLICE_ECO_SPEF_SLOW, _FAST). The stage belongs to slice-final,
# slice-finish and so to signoff; SLICE_ECO=0 leaves it out.
SLICE_ECO          ?= 1
SLICE_ECO_OUT       = $(SLICE_WORK)/results/asap7/htc_slice/eco
SLICE_ECO_LOGS      = $(SLICE_WORK)/logs/asap7/htc_slice/eco
SLICE_ECO_SPEF_SLOW ?= $(SLICE_OUT)/6_final.spef
SLICE_ECO_SPEF_FAST ?= $(SLICE_OUT)/6_final.spef
ORFS_SLICE_ECO      = HTC_ROUTED=1 $(ORFS_SLICE) FLOW_VARIANT=eco
eco_figures = @awk 'NR == FNR { before[$$1] = $$2; next } \
  { printf "ECO %-20s %12s %12s\n", $$1, before[$$1], $$2 }' $(1) $(2)

slice-eco:
	@test -f $(SLICE_OUT)/6_final.odb || { echo "FAIL no $(SLICE_OUT)/6_final.odb; run make slice-final"; exit 1; }
	mkdir -p $(SLICE_ECO_OUT) $(SLICE_FILES)
	for ext in odb gds spef v; do cp $(SLICE_OUT)/6_final.$$ext $(SLICE_FILES)/pre_eco.$$ext || exit 1; done
	HTC_ODB=$(SLICE_FILES)/pre_eco.odb HTC_SPEF_SLOW=$(SLICE_ECO_SPEF_SLOW) HTC_SPEF_FAST=$(SLICE_ECO_SPEF_FAST) \
	  HTC_REPORT=$(SLICE_FILES)/eco_before.rpt HTC_PATHS=$(SLICE_FILES)/eco_before_paths.rpt \
	  $(ORFS_SLICE_ECO) run RUN_SCRIPT=$(ROOT)/flow/lib/eco_report.tcl RUN_LOG_NAME_STEM=6_0_eco_before > /dev/null
	HTC_ECO_IN=$(SLICE_FILES)/pre_eco.odb HTC_SPEF_SLOW=$(SLICE_ECO_SPEF_SLOW) HTC_SPEF_FAST=$(SLICE_ECO_SPEF_FAST) \
	  HTC_ECO_OUT=$(SLICE_ECO_OUT)/6_0_eco_grt.odb \
	  $(ORFS_SLICE_ECO) run RUN_SCRIPT=$(ROOT)/flow/lib/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing > /dev/null
	@pins=; for attempt in 1 2 3; do \
	  HTC_ECO_IN=$(SLICE_ECO_OUT)/6_0_eco_grt.odb HTC_ECO_OUT=$(SLICE_ECO_OUT)/6_1_fill.odb \
	    HTC_ECO_DRC=$(SLICE_FILES)/eco_route_drc.rpt HTC_ECO_PINS="$$pins" \
	    $(ORFS_SLICE_ECO) run RUN_SCRIPT=$(ROOT)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route > /dev/null && break; \
	  found=$$(sed -n 's/.*DRT-1231.* Pin \([^ ]*\) does not have access point.*/\1/p' $(SLICE_ECO_LOGS)/6_0_eco_route.log); \
	  if [ $$attempt = 3 ] || [ -z "$$found" ]; then echo "FAIL the ECO's detailed route, see $(SLICE_ECO_LOGS)/6_0_eco_route.log"; exit 1; fi; \
	  echo "DRT-1231 on $$found: the route runs again without their wires"; pins="$$pins $$found"; \
	done
	cp $(SLICE_OUT)/6_final.sdc $(SLICE_ECO_OUT)/6_1_fill.sdc
	cp $(SLICE_OUT)/6_final.sdc $(SLICE_ECO_OUT)/6_final.sdc
	$(ORFS_SLICE_ECO) do-6_report do-gds
	HTC_ODB=$(SLICE_ECO_OUT)/6_final.odb HTC_SPEF_SLOW=$(SLICE_ECO_OUT)/6_final.spef HTC_SPEF_FAST=$(SLICE_ECO_OUT)/6_final.spef \
	  HTC_REPORT=$(SLICE_FILES)/eco_after.rpt HTC_PATHS=$(SLICE_FILES)/eco_after_paths.rpt \
	  $(ORFS_SLICE_ECO) run RUN_SCRIPT=$(ROOT)/flow/lib/eco_report.tcl RUN_LOG_NAME_STEM=6_0_eco_after > /dev/null
	for ext in odb gds spef v; do cp $(SLICE_ECO_OUT)/6_final.$$ext $(SLICE_FILES)/final.$$ext || exit 1; done
	$(call eco_figures,$(SLICE_FILES)/eco_before.rpt,$(SLICE_FILES)/eco_after.rpt)

# Checks on the last placed database: constraints in each mode, macros and
# supplies, then the floorplan and scan targets. Arguments: level, its ORFS
# command, its files folder, 1 once the cells are legalized.
define placed_checks
	@libs="$$($(2) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	for mode in flow func shift; do \
	  echo "placed checks, mode $$mode"; \
	  HTC_ODB=$(3)/placed.odb HTC_SDC=$(ROOT)/constraints/$(1).sdc \
	  HTC_LIBS="$$libs" HTC_MODE=$$mode HTC_LEGAL=$(4) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(3)/placed_checks_$$mode.log $(ROOT)/flow/lib/placed_checks.tcl \
	    > /dev/null || { grep -E 'FAIL|Error' $(3)/placed_checks_$$mode.log; exit 1; }; \
	done
	CHECK_LEVEL=$(1) CHECK_DB=$(3)/placed.odb \
	  CHECK_CONFIG=$(ROOT)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(ROOT)/scripts/check_floorplan.tcl
endef

SLICE_LEGAL ?= 0
slice-checks:
	$(call placed_checks,htc_slice,$(ORFS_SLICE),$(SLICE_FILES),$(SLICE_LEGAL))

# Slow-corner timing and a trial global route of the placed slice
slice-report:
	@libs="$$($(ORFS_SLICE) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	HTC_ODB=$(SLICE_FILES)/placed.odb HTC_SDC=$(ROOT)/constraints/htc_slice.sdc HTC_LIBS="$$libs" \
	  HTC_REPORT=$(SLICE_FILES)/placed_timing.rpt HTC_TOP_LAYER=M6 FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(SLICE_FILES)/placed_report.log \
	  $(ROOT)/flow/lib/placed_report.tcl > /dev/null

# Clock arrivals and skew of the slice's tree, one session per corner, with
# placement parasitics
SLICE_TREE_DB ?= $(SLICE_OUT)/4_cts.odb
slice-tree-report:
	@mkdir -p $(SLICE_FILES)
	@for corner in slow:WC fast:BC; do \
	  libs="$$($(ORFS_SLICE) print-$${corner#*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p') \
	    $$($(ORFS_SLICE) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	  HTC_ODB=$(SLICE_TREE_DB) HTC_SDC=$(ROOT)/constraints/htc_slice.sdc HTC_LIBS="$$libs" \
	  HTC_CORNER=$${corner%:*} FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(SLICE_FILES)/tree_$${corner%:*}.log \
	    $(ROOT)/flow/htc_slice/tree_report.tcl > /dev/null || exit 1; \
	done

# Abstract and timing views, one session per corner, from the placed slice
# until the routed one exists; the routed one brings its extracted SPEF.
# The SDC of each mode follows, with its check (make check-view-sdc).
SLICE_VIEW_DB   ?= $(firstword $(wildcard $(SLICE_FILES)/final.odb) $(SLICE_FILES)/placed.odb)
SLICE_VIEW_SPEF ?= $(if $(filter %final.odb,$(SLICE_VIEW_DB)),$(wildcard $(SLICE_FILES)/final.spef))
SLICE_VIEW_TREE ?= $(if $(filter %cts.odb,$(SLICE_VIEW_DB)),1,0)
slice-views:
	@for corner in slow:WC typical:TC fast:BC; do \
	  libs="$$($(ORFS_SLICE) print-$${corner#*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p') \
	    $$($(ORFS_SLICE) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')"; \
	  HTC_ODB=$(SLICE_VIEW_DB) HTC_LIBS="$$libs" HTC_SDC=$(ROOT)/constraints/htc_slice.sdc \
	  HTC_CORNER=$${corner%:*} HTC_VIEWS=$(SLICE_FILES)/views HTC_SPEF=$(SLICE_VIEW_SPEF) \
	  HTC_PROPAGATED=$(SLICE_VIEW_TREE) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(SLICE_FILES)/views_$${corner%:*}.log $(ROOT)/flow/lib/write_views.tcl > /dev/null || exit 1; \
	done
	$(MAKE) --no-print-directory slice-view-sdc
	@if [ "$(SLICE_VIEW_DB)" = "$(SLICE_FILES)/final.odb" ]; then \
	  cp $(SLICE_FILES)/final.gds $(SLICE_FILES)/views/htc_slice.gds; \
	  cp $(SLICE_FILES)/final.spef $(SLICE_FILES)/views/htc_slice.spef; \
	  cp $(SLICE_FILES)/final.v $(SLICE_FILES)/views/htc_slice.v; \
	fi
	$(MAKE) --no-print-directory check-view-sdc LEVEL=htc_slice
	@ls $(SLICE_FILES)/views

# Hand-off SDC of each mode (flow/lib/write_mode_sdc.tcl), written from the
# committed SDC on the views' database in one session a mode, with SS and
# FF loaded so that the port delays' reference register is the one nearest
# the mean at both. The func session also writes the netlist that make
# check-view-sdc reads. Arguments: level, its ORFS command, database, SPEF
# (may be empty), 1 for a database with its tree, views folder.
define mode_sdcs
	@mkdir -p $(6)
	@slow="$$($(2) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	fast="$$($(2) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')"; \
	for mode in func shift; do \
	  netlist=; [ $$mode = func ] && netlist=$(6)/$(1).v; \
	  HTC_ODB=$(3) HTC_LIBS="$$slow" HTC_FAST_LIBS="$$fast" HTC_SPEF=$(4) HTC_PROPAGATED=$(5) \
	  HTC_SDC=$(ROOT)/constraints/$(1).sdc HTC_MODE=$$mode HTC_MODE_SDC=$(6)/$(1)_$$mode.sdc \
	  HTC_NETLIST=$$netlist FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(6)/../mode_sdc_$$mode.log $(ROOT)/flow/lib/write_mode_sdc.tcl > /dev/null || \
	    { grep -E 'Error|ERROR' $(6)/../mode_sdc_$$mode.log; exit 1; }; \
	done
endef

slice-view-sdc:
	$(call mode_sdcs,htc_slice,$(ORFS_SLICE),$(SLICE_VIEW_DB),$(SLICE_VIEW_SPEF),$(SLICE_VIEW_TREE),$(SLICE_FILES)/views)

# Picture of the routed slice once it exists, else of the placed one
SLICE_IMAGE_DB ?= $(firstword $(wildcard $(SLICE_FILES)/final.odb) $(SLICE_FILES)/placed.odb)
slice-image:
	HTC_ODB=$(SLICE_IMAGE_DB) HTC_IMAGE=$(basename $(SLICE_IMAGE_DB)).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(ROOT)/flow/lib/save_image.tcl

clean-slice:
	rm -rf $(SLICE_WORK)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# Only the netlist: the database that ORFS makes next needs the slice's
# abstract, which the early sign-off does not. ORFS does not count the
# synthesis scripts among its netlist's inputs, so a netlist older than any
# of them is removed first.
TOP_SYNTH_SCRIPTS = $(ROOT)/flow/htc/synth.tcl $(ROOT)/flow/htc/synth_top.tcl $(ROOT)/flow/htc/clock_gate_map.v
top-synth:
	@for script in $(TOP_SYNTH_SCRIPTS); do \
	  if [ -f $(TOP_OUT)/1_2_yosys.v ] && [ $$script -nt $(TOP_OUT)/1_2_yosys.v ]; then \
	    echo "$$script is newer than the netlist"; \
	    rm -f $(TOP_OUT)/1_1_yosys_canonicalize.rtlil $(TOP_OUT)/1_2_yosys.v; \
	  fi; \
	done
	$(ORFS_TOP) HTC_SYNTH_ONLY=1 $(TOP_OUT)/1_2_yosys.v
	mkdir -p $(TOP_FILES)
	cp $(TOP_OUT)/1_2_yosys.v $(TOP_FILES)/synth.v

# The synthesized netlist as an unplaced database in build/htc/synth, so that
# the logic checks can compare a new synthesis with the RTL before it is
# placed (signoff run signoff/htc.toml -D variant=synth --only rtl). The
# slice's views are those of the base variant.
top-synth-db: top-synth
	mkdir -p $(ROOT)/build/htc/synth
	ln -sfn base $(ROOT)/build/htc_slice/synth
	cp $(TOP_FILES)/synth.v $(ROOT)/build/htc/synth/synth.v
	@lefs="$$($(ORFS_TOP) print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')"; \
	HTC_NETLIST=$(ROOT)/build/htc/synth/synth.v HTC_TOP=htc HTC_LEFS="$$lefs" \
	  HTC_DB=$(ROOT)/build/htc/synth/final.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(ROOT)/build/htc/synth/netlist_db.log $(ROOT)/flow/lib/netlist_db.tcl > /dev/null

top-floorplan: top-synth
	$(ORFS_TOP) floorplan

# Placement ends with a bounded setup repair on ideal clocks
# (flow/htc/place_repair.tcl), in a session of its own, since the flow's
# own repair stage has no bound on its passes, and a bounded SLVT swap on
# the paths that still fail (flow/htc/slvt_swap.tcl), in another
top-place: top-synth
	$(ORFS_TOP) place
	$(ORFS_TOP) run RUN_SCRIPT=$(ROOT)/flow/htc/place_repair.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair_timing > /dev/null
	$(ORFS_TOP) run RUN_SCRIPT=$(ROOT)/flow/htc/slvt_swap.tcl \
	  RUN_LOG_NAME_STEM=3_7_slvt_swap > /dev/null
	cp $(TOP_OUT)/3_7_slvt_swap.odb $(TOP_FILES)/placed.odb

# The tree starts from the repaired placement
top-cts: top-place
	cp -p $(TOP_OUT)/3_7_slvt_swap.odb $(TOP_OUT)/3_place.odb
	$(ORFS_TOP) cts
	cp $(TOP_OUT)/4_cts.odb $(TOP_FILES)/cts.odb

# The tree again on the placement already in the work folder, whatever the
# dates: a change to the constraints alone would otherwise send the flow
# back to synthesis, while the tree's repair reads them afresh
top-cts-again:
	$(ORFS_TOP) do-cts
	cp $(TOP_OUT)/4_cts.odb $(TOP_FILES)/cts.odb

# Tree insertion, skew and slack at SS, FF and TT on the tree's database,
# with placement parasitics (flow/htc/tree_report.tcl)
TREE_DB ?= $(TOP_OUT)/4_cts.odb
top-tree-report:
	@for corner in slow:WC fast:BC typical:TC; do \
	  libs="$$($(ORFS_TOP) print-$${corner#*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p') \
	    $$($(ORFS_TOP) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p' | \
	      sed "s|views/htc_slice_slow.lib|views/htc_slice_$${corner%:*}.lib|")"; \
	  HTC_ODB=$(TREE_DB) HTC_SDC=$(ROOT)/constraints/htc.sdc HTC_LIBS="$$libs" \
	  HTC_SLICE_LIB=$(SLICE_FILES)/views/htc_slice_$${corner%:*}.lib HTC_CORNER=$${corner%:*} FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_FILES)/tree_$${corner%:*}.log \
	    $(ROOT)/flow/htc/tree_report.tcl > /dev/null || exit 1; \
	done

# Static drop at TT (flow/htc/ir_report.tcl), each slice at the power of its
# own run and the standard cells sharing HTC_CELL_MW, on the placed
# database unless TOP_IR_DB names another
TOP_IR_DB    ?= $(TOP_FILES)/placed.odb
TOP_IR_OUT   ?= $(TOP_FILES)/ir
HTC_SLICE_MW ?= 81.39
HTC_CELL_MW  ?= 26.0
top-ir:
	@libs="$$($(ORFS_TOP) print-TC_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p') \
	  $$($(ORFS_TOP) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p' | \
	    sed "s|views/htc_slice_slow.lib|views/htc_slice_typical.lib|")"; \
	mkdir -p $(TOP_IR_OUT); \
	HTC_ODB=$(TOP_IR_DB) HTC_LIBS="$$libs" HTC_SDC=$(ROOT)/constraints/htc.sdc HTC_VOLTAGE=0.70 \
	  HTC_OUT=$(TOP_IR_OUT) HTC_SLICE_MW=$(HTC_SLICE_MW) HTC_CELL_MW=$(HTC_CELL_MW) \
	  FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(ROOT) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_IR_OUT)/ir_report.log \
	    $(ROOT)/flow/htc/ir_report.tcl > /dev/null
	@grep -E '^(Power:|Net  Kind|VDD  |VSS  )' $(TOP_IR_OUT)/ir_report.log

# The top's Liberty at the slow and the fast corner, in the shell variables
# slow and fast
top_corner_libs = slow="$$($(ORFS_TOP) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
  fast="$$($(ORFS_TOP) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')";

# Global route and timing of the tree's database at SS and FF, in a session
# of its own
top-grt:
	@$(top_corner_libs) \
	margin="$$($(ORFS_TOP) print-HTC_SLICE_ROUTING_MARGIN | sed -n 's/^HTC_SLICE_ROUTING_MARGIN: //p')"; \
	gap="$$($(ORFS_TOP) print-HTC_SLICE_SHAPE_GAP | sed -n 's/^HTC_SLICE_SHAPE_GAP: //p')"; \
	HTC_SLICE_ROUTING_MARGIN=$$margin HTC_SLICE_SHAPE_GAP=$$gap \
	HTC_ODB=$(TOP_FILES)/cts.odb HTC_SDC=$(ROOT)/constraints/htc.sdc HTC_LIBS="$$slow" HTC_FAST_LIBS="$$fast" \
	  HTC_REPORT=$(TOP_FILES)/grt_timing.rpt HTC_GRT_ODB=$(TOP_FILES)/grt.odb FLOW_HOME=$(FLOW_HOME) \
	  HTC_SLICE_LEF=$(SLICE_FILES)/views/htc_slice.lef HTC_SLICE_LIB=$(SLICE_FILES)/views/htc_slice_slow.lib \
	  HTC_FLOW_LIB=$(ROOT)/flow/lib/htc_procs.tcl \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_FILES)/grt_report.log \
	  $(ROOT)/flow/htc/route_report.tcl > /dev/null

# Detailed route and filler cells on the global route of make top-grt, then
# the final database, GDS and extracted parasitics. The flow's own global
# route stage is left out because it first runs pin access, which had done
# 30,000 instance groups after 20 minutes at the top and which detailed
# routing then repeats. TOP_DETAILED_ROUTE=0 leaves detailed routing out,
# so that the database and GDS carry no signal wires.
TOP_DETAILED_ROUTE ?= 1

# The global route's database with the slice's current abstract, which
# sign-off compares with the slice master (flow/htc/slice_abstract.tcl)
define top_route_start
	test -f $(TOP_FILES)/grt.odb
	cp $(TOP_FILES)/grt.odb $(TOP_OUT)/5_1_grt.odb
	cp $(TOP_OUT)/4_cts.sdc $(TOP_OUT)/5_1_grt.sdc
	HTC_ODB=$(TOP_OUT)/5_1_grt.odb HTC_SLICE_LEF=$(SLICE_FILES)/views/htc_slice.lef \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 -log $(TOP_FILES)/slice_abstract.log \
	  $(ROOT)/flow/htc/slice_abstract.tcl > /dev/null
endef

top-route:
	$(top_route_start)
	$(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_OUT)/5_route.odb $(TOP_FILES)/route.odb

ifeq ($(TOP_DETAILED_ROUTE),1)
top-final: top-route
	$(ORFS_TOP) do-finish do-gds
else
top-final:
	$(top_route_start)
	$(ORFS_TOP) SKIP_DETAILED_ROUTE=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
endif
	cp $(TOP_OUT)/6_final.odb $(TOP_FILES)/final.odb
	cp $(TOP_OUT)/6_final.gds $(TOP_FILES)/final.gds
	if [ -f $(TOP_OUT)/6_final.spef ]; then cp $(TOP_OUT)/6_final.spef $(TOP_FILES)/final.spef; fi

# The routed top's slices moved to the slice's current abstract, for a top
# whose route ran on the abstract of an earlier slice database (the pins
# are the same; sign-off compares the master with the routed slice's)
top-abstract:
	@test -f $(TOP_FILES)/final.odb || { echo "FAIL no $(TOP_FILES)/final.odb; run make top-final"; exit 1; }
	HTC_ODB=$(TOP_FILES)/final.odb HTC_SLICE_LEF=$(SLICE_FILES)/views/htc_slice.lef \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 -log $(TOP_FILES)/slice_abstract_final.log \
	  $(ROOT)/flow/htc/slice_abstract.tcl > /dev/null

# Hand-off SDC of each mode of the top, from the routed top unless
# TOP_VIEW_DB names another database
TOP_VIEW_DB   ?= $(TOP_FILES)/final.odb
TOP_VIEW_SPEF ?= $(if $(filter %final.odb,$(TOP_VIEW_DB)),$(TOP_FILES)/final.spef)
TOP_VIEW_TREE ?= $(if $(filter %final.odb %cts.odb %grt.odb %route.odb,$(TOP_VIEW_DB)),1,0)
top-view-sdc:
	$(call mode_sdcs,htc,$(ORFS_TOP),$(TOP_VIEW_DB),$(TOP_VIEW_SPEF),$(TOP_VIEW_TREE),$(TOP_FILES)/views)

# Hand-off views of the routed top: GDS, abstract, Liberty per corner (one
# session each), netlist, parasitics and the SDC of each mode
top-views:
	@test -f $(TOP_FILES)/final.odb || { echo "FAIL no $(TOP_FILES)/final.odb; run make top-final"; exit 1; }
	@for corner in slow:WC typical:TC fast:BC; do \
	  libs="$$($(ORFS_TOP) print-$${corner#*:}_NLDM_LIB_FILES | sed -n 's/^[A-Z_]*: //p') \
	    $$($(ORFS_TOP) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p' | \
	      sed "s|$(ROOT)/build/htc_slice/base/views/htc_slice_slow.lib|$(ROOT)/build/htc_slice/base/views/htc_slice_$${corner%:*}.lib|")"; \
	  HTC_ODB=$(TOP_FILES)/final.odb HTC_LIBS="$$libs" HTC_SDC=$(ROOT)/constraints/htc.sdc \
	  HTC_CORNER=$${corner%:*} HTC_VIEWS=$(TOP_FILES)/views HTC_SPEF=$(TOP_FILES)/final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(TOP_FILES)/views_$${corner%:*}.log $(ROOT)/flow/lib/write_views.tcl > /dev/null || exit 1; \
	done
	$(MAKE) --no-print-directory top-view-sdc
	cp $(TOP_FILES)/final.gds $(TOP_FILES)/views/htc.gds
	cp $(TOP_FILES)/final.spef $(TOP_FILES)/views/htc.spef
	cp $(TOP_OUT)/6_final.v $(TOP_FILES)/views/htc.v
	$(MAKE) --no-print-directory check-view-sdc LEVEL=htc
	@ls $(TOP_FILES)/views

# Timing of the placed top at SS and FF, and a trial global route
top-report:
	@$(top_corner_libs) \
	HTC_ODB=$(TOP_FILES)/placed.odb HTC_SDC=$(ROOT)/constraints/htc.sdc HTC_LIBS="$$slow" HTC_FAST_LIBS="$$fast" \
	  HTC_REPORT=$(TOP_FILES)/placed_timing.rpt HTC_TOP_LAYER=M7 FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_FILES)/placed_report.log \
	  $(ROOT)/flow/lib/placed_report.tcl > /dev/null

# TOP_IMAGE_STAGE=final draws the routed top's wires
TOP_IMAGE_STAGE ?= placed
top-image:
	HTC_ODB=$(TOP_FILES)/$(TOP_IMAGE_STAGE).odb HTC_IMAGE=$(TOP_FILES)/$(TOP_IMAGE_STAGE).png \
	  HTC_IMAGE_ROUTES=$(if $(filter placed cts,$(TOP_IMAGE_STAGE)),0,1) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(ROOT)/flow/htc/image.tcl

TOP_LEGAL ?= 1
top-checks:
	$(call placed_checks,htc,$(ORFS_TOP),$(TOP_FILES),$(TOP_LEGAL))

clean-top:
	rm -rf $(TOP_WORK)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The slice through global placement and the resize step, then its checks.
# The utilization target is judged after the resize step's buffers, as on
# the placed slice. CI places without timing-driven mode, in an ORFS folder
# of its own: the checks do not depend on it, and it saves about six of the
# run's minutes.
ci-flow:
	$(MAKE) --no-print-directory slice-resized slice-checks GPL_TIMING_DRIVEN=0 \
	  SLICE_WORK=$(ROOT)/build/flow/ci/htc_slice

-include $(ROOT)/mk/ci.mk
-include $(ROOT)/mk/model.mk
-include $(ROOT)/mk/docs.mk
-include $(ROOT)/mk/scan.mk
-include $(ROOT)/mk/checks.mk
-include $(ROOT)/mk/verif.mk
-include $(ROOT)/mk/signoff.mk
