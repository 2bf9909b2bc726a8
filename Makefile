# Montserrat-MRE: synthesis and placement through ORFS, the project's own checks and sign-off.
# Each stage reruns when the content of its inputs changes: a stamp file holds the hash of those
# inputs and is rewritten only when the hash differs, so dates alone never start a stage.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK      := build/mre
RESULTS   := $(WORK)/results/asap7/mre/base
STAMPS    := $(WORK)/stamps

# DFFHQx4 has no scan twin; the platform sets DONT_USE_CELLS itself, so it is given here in full.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_ARGS := WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) "DONT_USE_CELLS=$(DONT_USE)"
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk $(ORFS_ARGS)
# Clock tree and later stages read config_route.mk, which includes config.mk.
ORFS_ROUTE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config_route.mk $(ORFS_ARGS)

RTL             := rtl/pkg/mre_pkg.sv $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS    := $(RTL) flow/config.mk flow/scripts/synth.tcl $(wildcard flow/constraints/*.sdc)
FLOORPLAN_INPUTS := flow/config.mk $(addprefix flow/scripts/,floorplan_plan.tcl pins.tcl macros.tcl scan_replace.tcl pdn.tcl parasitics.tcl)
PLACE_INPUTS    := flow/config.mk flow/scripts/global_place_post.tcl flow/scripts/clock_gate_split.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_buffers.tcl flow/scripts/parasitics.tcl
CTS_INPUTS      := flow/config_route.mk $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl clock_arrivals.tcl clock_skew_balance.tcl spare_cells.tcl)
ROUTE_INPUTS    := flow/config_route.mk flow/scripts/global_route_post.tcl
FINAL_INPUTS    := flow/config_route.mk flow/scripts/final_pre.tcl
ECO_INPUTS      := flow/config_route.mk flow/scripts/eco_route.tcl flow/scripts/clock_arrivals.tcl
ECO_R3_INPUTS   := flow/config_route.mk flow/scripts/eco_vt_swap.tcl

SYNTH_NETLIST := $(RESULTS)/1_2_yosys.v
SYNTH_ODB     := $(RESULTS)/1_synth.odb
FLOORPLAN_ODB := $(RESULTS)/2_floorplan.odb
GLOBAL_ODB    := $(RESULTS)/3_3_place_gp.odb
DETAIL_ODB    := $(RESULTS)/3_5_place_dp.odb
PLACED_ODB    := $(RESULTS)/3_6_place_repair_timing.odb
CTS_ODB       := $(RESULTS)/4_cts.odb
GRT_ODB       := $(RESULTS)/5_1_grt.odb
ROUTED_ODB    := $(RESULTS)/5_route.odb
FINAL_ODB     := $(RESULTS)/6_final.odb
FINAL_GDS     := $(RESULTS)/6_final.gds

.PHONY: all synth synth-check floorplan global-place detail-place place cts global-route route final eco clock-report hit-path feed-points grid-drop routed-picture early check-floorplan test model signoff picture report clean FORCE
all: final

# STAMPS
# $(call stamp,NAME,FILES) writes the hash of FILES and of the ORFS command to $(STAMPS)/NAME when it changed.
define stamp
	@mkdir -p $(STAMPS)
	@hash=$$( (cat $(2); echo '$(ORFS)') | sha256sum | cut -c1-64); \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" != "$$hash" ]; then echo $$hash > $(STAMPS)/$(1); fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS))
$(STAMPS)/floorplan: FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS))
$(STAMPS)/place: FORCE
	$(call stamp,place,$(PLACE_INPUTS))
$(STAMPS)/cts: FORCE
	$(call stamp,cts,$(CTS_INPUTS))
$(STAMPS)/route: FORCE
	$(call stamp,route,$(ROUTE_INPUTS))
$(STAMPS)/final: FORCE
	$(call stamp,final,$(FINAL_INPUTS))
$(STAMPS)/eco: FORCE
	$(call stamp,eco,$(ECO_INPUTS))
$(STAMPS)/eco_r3: FORCE
	$(call stamp,eco_r3,$(ECO_R3_INPUTS))

# SYNTHESIS
synth: $(SYNTH_ODB)
$(SYNTH_ODB): $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E '^ +[0-9]+ .* cells$$' $(WORK)/reports/asap7/mre/base/synth_stat.txt

# FLOORPLAN: outline, pins, macros, scan flops, taps, power grid
floorplan: $(FLOORPLAN_ODB)
$(FLOORPLAN_ODB): $(SYNTH_ODB) $(STAMPS)/floorplan
	$(ORFS) do-floorplan

# PLACEMENT
# Global placement ends with the scan stitch; then buffering, detailed placement and timing repair.
global-place: $(GLOBAL_ODB)
$(GLOBAL_ODB): $(FLOORPLAN_ODB) $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

detail-place: $(DETAIL_ODB)
$(DETAIL_ODB): $(GLOBAL_ODB)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp

place: $(PLACED_ODB)
$(PLACED_ODB): $(DETAIL_ODB)
	$(ORFS) do-3_place do-3_place.sdc do-3_6_place_repair_timing

# CLOCK TREE
# The tree starts from the repaired placement, which ORFS keeps apart from 3_place.odb.
cts: $(CTS_ODB)
$(CTS_ODB): $(PLACED_ODB) $(STAMPS)/cts
	cp $(PLACED_ODB) $(RESULTS)/3_place.odb
	$(ORFS_ROUTE) do-4_1_cts do-4_cts

# ROUTING: global route with repair, detailed route, filler cells
global-route: $(GRT_ODB)
$(GRT_ODB): $(CTS_ODB) $(STAMPS)/route
	$(ORFS_ROUTE) do-5_1_grt

route: $(ROUTED_ODB)
$(ROUTED_ODB): $(GRT_ODB) | machine-check
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# CLOCK TRUNK
# trunk-cts and trunk-global-route build the tree stage and the global route of the project's own
# clock trunk (flow/config_trunk.mk) in the flow variant trunk, from the base's repaired placement.
# The trunk is judged there with the clock report (CLOCK_VARIANT=trunk); the released tree stays
# the one that route and signoff build until the trunk meets the plan.
TRUNK_RESULTS := $(WORK)/results/asap7/mre/trunk
ORFS_TRUNK    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config_trunk.mk $(ORFS_ARGS) FLOW_VARIANT=trunk
TRUNK_INPUTS  := $(CTS_INPUTS) flow/config_trunk.mk $(addprefix flow/scripts/,cts_pre_trunk.tcl cts_post_trunk.tcl \
  clock_trunk.tcl clock_groups.tcl clock_leaf_buffers.tcl clock_tap_trim.tcl clock_wire_rc.tcl)
.PHONY: trunk-cts trunk-global-route
$(STAMPS)/trunk: FORCE
	$(call stamp,trunk,$(TRUNK_INPUTS))

trunk-cts: $(TRUNK_RESULTS)/4_cts.odb
$(TRUNK_RESULTS)/4_cts.odb: $(PLACED_ODB) $(STAMPS)/trunk
	mkdir -p $(TRUNK_RESULTS)
	cp $(PLACED_ODB) $(TRUNK_RESULTS)/3_place.odb
	cp $(RESULTS)/3_place.sdc $(TRUNK_RESULTS)/3_place.sdc
	$(ORFS_TRUNK) do-4_1_cts do-4_cts

trunk-global-route: $(TRUNK_RESULTS)/5_1_grt.odb
$(TRUNK_RESULTS)/5_1_grt.odb: $(TRUNK_RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS_TRUNK) do-5_1_grt

# FINISHING: final database, netlist, DEF, report and GDS
final: $(FINAL_GDS)
$(FINAL_GDS): $(ROUTED_ODB) $(STAMPS)/final
	$(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# MACHINE
# The detailed route's memory grows with the share of the die routed, whatever the thread count,
# the allocator or the maze log (run route-mem-1), and the router has no option that bounds it.
# On main's RTL the first route held 47.8 GB with 15 GB of swap in use, and round 2 of the
# post-route ECO 47 GB with 29 GB of swap in use and nothing else running (age-1); the need is
# that sum with some room. The machine has 48 GB. make signoff and every route therefore first
# run scripts/machine_check.sh, which adds a swap file of the shortfall as root (SWAP_FILE,
# /var/mre.swap by default) and stops the build where it cannot, or where ADD_SWAP=0.
ROUTE_MEMORY_GB ?= 88
.PHONY: machine-check machine-check-test
machine-check:
	@scripts/machine_check.sh $(ROUTE_MEMORY_GB)

# The machine check on the memory tables of tests/cases/machine_check: it passes on a machine that
# has enough, stops on one that falls short where swap may not be added or has no room, and stops
# where the swap file cannot be enabled. None of these cases adds swap.
machine-check-test:
	@tests/cases/machine_check/run.sh

# POST-ROUTE ECO
# The base's final database is extracted by sign-off (its parasitics check alone), and the misses
# that remain on those parasitics are repaired in place (eco_route.tcl), routed in a session of
# their own (eco_detail_route.tcl, as the revisions are), and the final report and GDS then come
# from the stock steps. Round 1 (flow variant eco) repairs the base's final database; round 2
# (eco_r2) repairs round 1's, on sign-off's parasitics of that one, because a route after a repair
# moves wires of unchanged nets too (eco-5: +5 ps after repair, -43.5 ps after the route). Round 3
# (eco_r3) repairs round 2's setup misses on sign-off's parasitics of that one with threshold-voltage
# swaps alone (eco_vt_swap.tcl), which move no cell and change no wire, so that it needs no route.
# The database of round 3 is the one signed off.
ECO_RESULTS     := $(WORK)/results/asap7/mre/eco
ECO_GDS         := $(ECO_RESULTS)/6_final.gds
ECO_SPEF_DIR    := $(WORK)/signoff_spef/parasitics
ECO_R2_RESULTS  := $(WORK)/results/asap7/mre/eco_r2
ECO_R2_GDS      := $(ECO_R2_RESULTS)/6_final.gds
ECO_R2_SPEF_DIR := $(WORK)/signoff_spef_eco/parasitics
ECO_R3_RESULTS  := $(WORK)/results/asap7/mre/eco_r3
ECO_R3_GDS      := $(ECO_R3_RESULTS)/6_final.gds
ECO_R3_SPEF_DIR := $(WORK)/signoff_spef_eco_r2/parasitics
# The scripts of every ECO route, the base's rounds and the revisions alike.
ECO_ROUTE_SCRIPTS := eco/eco_pin_guard.py eco/eco_detail_route.tcl eco/eco_cleanup_route.tcl eco/eco_fill.tcl flow/scripts/route_retry.tcl
PIN_GUARD := openroad -python -exit -no_splash -threads 1 eco/eco_pin_guard.py

# $(call eco_spef,VARIANT,OUT): sign-off's SS, TT and FF parasitics of VARIANT's final database.
define eco_spef
	signoff run signoff/mre.toml -D work=$(WORK) -D variant=$(1) --only parasitics --out $(2)
	@for corner in SS FF; do test -s $(2)/parasitics/$$corner.spef || { echo "eco: no $$corner.spef in $(2)"; exit 1; }; done
endef

# $(call eco_repair,VARIANT,START_RESULTS,SPEF_DIR): the repair of START_RESULTS' final database.
define eco_repair
	mkdir -p $(WORK)/results/asap7/mre/$(1)
	cp $(2)/6_final.odb $(WORK)/results/asap7/mre/$(1)/6_eco_in.odb
	for name in 6_eco_in 6_1_fill 6_final; do cp $(2)/6_final.sdc $(WORK)/results/asap7/mre/$(1)/$$name.sdc; done
	$(ORFS_ROUTE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=6_0_$(1) \
	  MRE_FLOW_SCRIPTS=$(abspath flow/scripts) MRE_ECO_SPEF_DIR=$(abspath $(3))
	@test -f $(WORK)/results/asap7/mre/$(1)/6_eco_global.odb || { echo "$(1): no 6_eco_global.odb"; exit 1; }
endef

eco: $(ECO_R3_GDS)
$(ECO_SPEF_DIR)/SS.spef: $(FINAL_GDS)
	$(call eco_spef,base,$(WORK)/signoff_spef)
$(ECO_RESULTS)/6_eco_global.odb: $(FINAL_GDS) $(ECO_SPEF_DIR)/SS.spef $(STAMPS)/eco
	$(call eco_repair,eco,$(RESULTS),$(ECO_SPEF_DIR))
# Each round saves its first route (6_eco_routed.odb), so that a stopped build resumes after it.
$(ECO_RESULTS)/6_eco_routed.odb: $(ECO_RESULTS)/6_eco_global.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco_first_route,eco)
$(ECO_GDS): $(ECO_RESULTS)/6_eco_routed.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco_finish,eco)

$(ECO_R2_SPEF_DIR)/SS.spef: $(ECO_GDS)
	$(call eco_spef,eco,$(WORK)/signoff_spef_eco)
$(ECO_R2_RESULTS)/6_eco_global.odb: $(ECO_GDS) $(ECO_R2_SPEF_DIR)/SS.spef $(STAMPS)/eco
	$(call eco_repair,eco_r2,$(ECO_RESULTS),$(ECO_R2_SPEF_DIR))
$(ECO_R2_RESULTS)/6_eco_routed.odb: $(ECO_R2_RESULTS)/6_eco_global.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco_first_route,eco_r2)
$(ECO_R2_GDS): $(ECO_R2_RESULTS)/6_eco_routed.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco_finish,eco_r2)

$(ECO_R3_SPEF_DIR)/SS.spef: $(ECO_R2_GDS)
	$(call eco_spef,eco_r2,$(WORK)/signoff_spef_eco_r2)
$(ECO_R3_RESULTS)/6_1_fill.odb: $(ECO_R2_GDS) $(ECO_R3_SPEF_DIR)/SS.spef $(STAMPS)/eco_r3
	mkdir -p $(ECO_R3_RESULTS)
	cp $(ECO_R2_RESULTS)/6_final.odb $(ECO_R3_RESULTS)/6_eco_in.odb
	for name in 6_eco_in 6_1_fill 6_final; do cp $(ECO_R2_RESULTS)/6_final.sdc $(ECO_R3_RESULTS)/$$name.sdc; done
	rm -f $@
	$(ORFS_ROUTE) FLOW_VARIANT=eco_r3 run RUN_SCRIPT=$(abspath flow/scripts/eco_vt_swap.tcl) RUN_LOG_NAME_STEM=6_0_eco_r3 \
	  MRE_ECO_SPEF_DIR=$(abspath $(ECO_R3_SPEF_DIR))
	@test -f $@ || { echo "eco_r3: no 6_1_fill.odb"; exit 1; }
	@grep -E '^eco_vt_swap.tcl: (after|cells)' $(WORK)/logs/asap7/mre/eco_r3/6_0_eco_r3.log
$(ECO_R3_GDS): $(ECO_R3_RESULTS)/6_1_fill.odb
	$(ORFS_ROUTE) FLOW_VARIANT=eco_r3 do-6_report do-gds

# CHECKS
# early: constraints and taps on the placed database. check-floorplan: the floorplan and scan targets.
# synth-check: a driver on every net that a cell input or an output port of the mapped netlist reads.
# None rebuilds its database or netlist: they judge the one that is there.
SYNTH_CHECK_NETLIST ?= $(SYNTH_NETLIST)
synth-check:
	@test -f $(SYNTH_CHECK_NETLIST) || { echo "synth-check: no $(SYNTH_CHECK_NETLIST)"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_netlist_drivers.py $(SYNTH_CHECK_NETLIST)

EARLY_ODB ?= $(PLACED_ODB)
early:
	@test -f $(EARLY_ODB) || { echo "early: no $(EARLY_ODB)"; exit 1; }
	signoff run signoff/mre.toml -D work=$(WORK) --early $(EARLY_ODB)

CHECK_ODB ?= $(PLACED_ODB)
check-floorplan:
	@test -f $(CHECK_ODB) || { echo "check-floorplan: no $(CHECK_ODB)"; exit 1; }
	MRE_ODB=$(CHECK_ODB) MRE_ROUTING_LAYERS="$$($(ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# CI: the sources' checks, the machine check's cases, then the flow through global placement and legalization, the synthesis check,
# the early check and the floorplan check.
# The keep-outs are judged on legal placement, so CI runs one stage past global placement.
test:
	signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory machine-check-test
	$(MAKE) --no-print-directory detail-place
	$(MAKE) --no-print-directory synth-check
	$(MAKE) --no-print-directory early EARLY_ODB=$(DETAIL_ODB)
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(DETAIL_ODB)

# CLOCK REPORT: skew, insertion, SRAM clock lead and lite_clk match, one corner a session
CLOCK_STAGE   ?= 4_cts
CLOCK_VARIANT ?= base
CLOCK_LOGS    := $(WORK)/logs/asap7/mre/$(CLOCK_VARIANT)
clock-report:
	@status=0; for corner in slow fast; do \
	  $(ORFS_ROUTE) FLOW_VARIANT=$(CLOCK_VARIANT) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CORNERS=$$corner MRE_CLOCK_STAGE=$(CLOCK_STAGE) MRE_FLOW_SCRIPTS=$(abspath flow/scripts) > /dev/null; \
	  grep -E '^(clock report|clk|lite_clk|macro)' $(CLOCK_LOGS)/clock_report_$$corner.log; \
	  grep -q 'clock report: all targets met' $(CLOCK_LOGS)/clock_report_$$corner.log || status=1; \
	done; exit $$status

# HIT PATH: setup slack of the translation hit path in each unit at SS, at one stage
# (3_place, 5_1_grt, 6_final); HIT_SPEF may name sign-off's SS parasitics.
HIT_STAGE ?= 3_place
HIT_SPEF  ?=
hit-path:
	@$(ORFS_ROUTE) FLOW_VARIANT=$(CLOCK_VARIANT) run RUN_SCRIPT=$(abspath scripts/hit_path.tcl) RUN_LOG_NAME_STEM=hit_path_$(HIT_STAGE) \
	  CORNERS=slow MRE_HIT_STAGE=$(HIT_STAGE) MRE_HIT_SPEF=$(HIT_SPEF) > /dev/null || true
	@grep -E '^(hit path|u_tu_)' $(CLOCK_LOGS)/hit_path_$(HIT_STAGE).log
	@grep -q 'hit path: both units met' $(CLOCK_LOGS)/hit_path_$(HIT_STAGE).log

# FEED POINTS: prints signoff/mre.toml's [power] sources from the floorplan's straps
feed-points:
	@test -f $(FLOORPLAN_ODB) || { echo "feed-points: no $(FLOORPLAN_ODB)"; exit 1; }
	@MRE_ODB=$(FLOORPLAN_ODB) openroad -no_init -exit scripts/feed_points.tcl | sed -n '/^sources/,/^]/p'

# GRID DROP: the static drop of a placed database at the workload's power, fed at the points that
# FEED_POINTS prints from its straps. It judges the database that is there and rebuilds nothing.
GRID_ODB      ?= $(if $(filter command line,$(origin ODB)),$(ODB),$(PLACED_ODB))
FEED_POINTS   ?= scripts/feed_points.tcl
GRID_DROP_DIR ?= build/grid_drop
WORKLOAD_MW   ?= 150.4
grid-drop:
	@test -f $(GRID_ODB) || { echo "grid-drop: no $(GRID_ODB)"; exit 1; }
	@rm -rf $(GRID_DROP_DIR)/ir && mkdir -p $(GRID_DROP_DIR)
	@MRE_ODB=$(GRID_ODB) openroad -no_init -exit $(FEED_POINTS) > $(GRID_DROP_DIR)/feed_points.log 2>&1; \
	  sed -n '/^sources/,/^]/p' $(GRID_DROP_DIR)/feed_points.log > $(GRID_DROP_DIR)/sources.toml; \
	  grep -q '^sources' $(GRID_DROP_DIR)/sources.toml || { echo "grid-drop: $(FEED_POINTS) printed no sources"; exit 1; }
	@MRE_ODB=$(GRID_ODB) MRE_SOURCES=$(GRID_DROP_DIR)/sources.toml MRE_OUT=$(GRID_DROP_DIR) MRE_SDC=flow/constraints/mre_func.sdc \
	  MRE_TT_LIBS="$$($(ORFS) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')" \
	  MRE_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl MRE_LIMITS=signoff/mre.limits.toml MRE_LIMIT_PCT=3.0 \
	  MRE_WORKLOAD_MW=$(WORKLOAD_MW) openroad -no_init -exit flow/scripts/grid_drop.tcl > $(GRID_DROP_DIR)/grid_drop.log 2>&1; \
	  status=$$?; grep -E '^(grid drop|Worstcase IR drop|Percentage drop|Total power|\[INFO PSM-0040\]|\[ERROR)' $(GRID_DROP_DIR)/grid_drop.log; \
	  if [ -s $(GRID_DROP_DIR)/ir/VDD.voltage.csv ] && [ -s $(GRID_DROP_DIR)/ir/VSS.voltage.csv ]; then \
	    python3 scripts/ir_map.py $(GRID_DROP_DIR) $(notdir $(GRID_DROP_DIR)) --source "the voltage files of make grid-drop" > $(GRID_DROP_DIR)/ir_map.txt || status=1; \
	  fi; \
	  grep -q '^grid drop: pass' $(GRID_DROP_DIR)/grid_drop.log && [ $$status -eq 0 ]

# PLACED REPORT: worst ten setup paths at SS and the threshold-voltage mix
report: $(PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_placed.tcl) RUN_LOG_NAME_STEM=report_placed

# LAYOUT PICTURES: doc/layout.png, cells by unit, and doc/layout_routed.png, wires by layer
# Neither target builds its database: PICTURE_ODB and ROUTED_PICTURE_ODB may name another build's.
# $(call draw_layout,KIND,ODB,PNG)
define draw_layout
	@test -f $(2) || { echo "$@: no $(2)"; exit 1; }
	@mkdir -p $(WORK)
	PICTURE_ODB=$(2) PICTURE_BOXES=$(WORK)/layout_$(1).txt openroad -no_init -exit scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(1) $(WORK)/layout_$(1).txt $(3)
endef

PICTURE_ODB ?= $(PLACED_ODB)
picture:
	$(call draw_layout,placed,$(PICTURE_ODB),doc/layout.png)

ROUTED_PICTURE_ODB ?= $(FINAL_ODB)
routed-picture:
	$(call draw_layout,routed,$(ROUTED_PICTURE_ODB),doc/layout_routed.png)

# PROTOCOL MODELS: Rumur (apt package rumur), outside CI
MODEL_WORK := $(WORK)/model
model:
	@mkdir -p $(MODEL_WORK)
	@for name in rob_pairs ring_order; do \
	  rumur --output $(MODEL_WORK)/$$name.c model/murphi/$$name.m && \
	  cc -O2 -mcx16 -o $(MODEL_WORK)/$$name $(MODEL_WORK)/$$name.c -lpthread && \
	  timeout 300 $(MODEL_WORK)/$$name | tee $(MODEL_WORK)/$$name.log | grep -E 'error|states' && \
	  grep -q 'No error found' $(MODEL_WORK)/$$name.log || exit 1; \
	done

# SIGN-OFF
# signoff builds and judges the base and both revisions, each with its views; one that fails does
# not stop the next, and the target fails if any did. signoff-base judges the final database of
# VARIANT (eco_r3: the base after the three rounds of the post-route ECO; eco_r2 and eco: after
# rounds 2 and 1; base: before them); signoff-eco1, signoff-eco2 and signoff-eco3 the revisions, from their patched sources
# and their netlists, which are synthesised again only when those sources change. Each runs the whole signoff run with --record, then the project's own checks on the
# same database: the clock report at both corners, the scan shift and reset simulations and the
# floorplan check.
VARIANT ?= eco_r3
SIGNOFF_RESULTS := $(WORK)/results/asap7/mre/$(VARIANT)
.PHONY: signoff-base signoff-eco1 signoff-eco2 signoff-eco3
signoff: machine-check
	@status=0; \
	for target in signoff-base signoff-eco1 signoff-eco2 signoff-eco3; do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# $(call own_checks,VARIANT): the project's own checks on VARIANT's final database.
define own_checks
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final CLOCK_VARIANT=$(1) || status=1; \
	$(MAKE) --no-print-directory scan-sim ODB=$(WORK)/results/asap7/mre/$(1)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(WORK)/results/asap7/mre/$(1)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory views VARIANT=$(1) || status=1
endef

signoff-base: $(if $(filter eco_r3,$(VARIANT)),eco,$(if $(filter eco_r2,$(VARIANT)),$(ECO_R2_GDS),$(if $(filter eco,$(VARIANT)),$(ECO_GDS),final)))
	@status=0; \
	signoff run signoff/mre.toml -D work=$(WORK) -D variant=$(VARIANT) --record || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(call own_checks,$(VARIANT)); \
	exit $$status

signoff-eco1 signoff-eco2 signoff-eco3: signoff-%:
	$(MAKE) --no-print-directory rev-src REV=$*
	$(MAKE) --no-print-directory $(call REV_NETLIST,$*)
	$(MAKE) --no-print-directory $*
	@status=0; \
	signoff run signoff/mre_$*.toml -D work=$(WORK) --record || status=1; \
	$(call own_checks,$*); \
	exit $$status

clean:
	rm -rf $(WORK)

# PROJECT SIMULATIONS
# scan-sim shifts a pattern through every scan chain of a database; ODB may name the placed one.
# reset-sim runs the RTL, flattened to generic gates, through a reset of the minimum length in Icarus.
.PHONY: scan-sim reset-sim
ODB ?= $(RESULTS)/6_final.odb
scan-sim:
	python3 scripts/scan_shift_sim.py $(ODB) --work build/scan_sim

reset-sim:
	python3 scripts/reset_sim.py --work build/reset_sim

# HAND-OFF VIEWS
# views writes chip integration's views of the final database of VARIANT into VIEWS, which may lie
# outside WORK. It never rebuilds that database, and fails when it is missing.
.PHONY: views
VIEWS         ?= $(WORK)/views/$(VARIANT)
VIEWS_RESULTS  = $(WORK)/results/asap7/mre/$(VARIANT)
VIEWS_LOGS     = $(VIEWS)/logs
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEWS_ENV      = MRE_VIEWS_ODB=$(VIEWS)/mre.odb MRE_VIEWS_DIR=$(VIEWS) MRE_VIEWS_LOGS=$(VIEWS_LOGS)

# Liberty of each corner as the flow lists it; the SRAMs have only their typical view in all three.
views_print   = $(shell $(ORFS_ROUTE) $(addprefix print-,$(1)) | sed -n 's/^[A-Z_]*: //p')
VIEWS_LIBS_SS = $(call views_print,SLOW_LIB_FILES)
VIEWS_LIBS_TT = $(call views_print,TC_NLDM_LIB_FILES ADDITIONAL_LIBS)
VIEWS_LIBS_FF = $(call views_print,FAST_LIB_FILES)

views:
	@for name in 6_final.odb 6_final.gds; do \
	  test -s $(VIEWS_RESULTS)/$$name || { echo "views: no $(VIEWS_RESULTS)/$$name"; exit 1; }; \
	done
	mkdir -p $(VIEWS_LOGS)
	rm -f $(VIEWS)/mre.* $(VIEWS)/mre_*
	cp $(VIEWS_RESULTS)/6_final.odb $(VIEWS)/mre.odb
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/mre.gds

# Netlists, abstract and parasitics
	@echo "views: netlists, abstract and parasitics ($(VIEWS_LOGS)/layout.log)"
	@$(VIEWS_ENV) MRE_VIEWS_RCX_RULES="$(call views_print,RCX_RULES)" \
	  $(VIEWS_OPENROAD) flow/scripts/views_layout.tcl > $(VIEWS_LOGS)/layout.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/layout.log; exit 1; }
	@grep '^views:' $(VIEWS_LOGS)/layout.log

# The kit's one extraction rule file (rcx_patterns.rules) holds one RC model, so the three corners
# share one extraction.
	cp $(VIEWS)/mre_SS.spef $(VIEWS)/mre_TT.spef
	cp $(VIEWS)/mre_SS.spef $(VIEWS)/mre_FF.spef

# SDC of each mode, read on the layout at all three corners
	@for mode in func shift; do \
	  echo "views: SDC of $$mode ($(VIEWS_LOGS)/sdc_$$mode.log)"; \
	  $(VIEWS_ENV) MRE_VIEWS_LIBS_SS="$(VIEWS_LIBS_SS)" MRE_VIEWS_LIBS_TT="$(VIEWS_LIBS_TT)" MRE_VIEWS_LIBS_FF="$(VIEWS_LIBS_FF)" \
	    MRE_VIEWS_MODE_SDC=flow/constraints/mre_$$mode.sdc MRE_VIEWS_SDC=$(VIEWS)/mre_$$mode.sdc \
	    $(VIEWS_OPENROAD) flow/scripts/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(VIEWS_LOGS)/sdc_$$mode.log; exit 1; }; \
	  grep -E '^(worst slack|tns)' $(VIEWS_LOGS)/sdc_$$mode.log; \
	done

# Liberty of each corner, one corner a session: with several loaded, the fast model would get the
# slow corner's clock-to-output.
	@for corner in SS TT FF; do \
	  case $$corner in \
	    SS) libs="$(VIEWS_LIBS_SS)" ;; \
	    TT) libs="$(VIEWS_LIBS_TT)" ;; \
	    FF) libs="$(VIEWS_LIBS_FF)" ;; \
	  esac; \
	  echo "views: Liberty at $$corner ($(VIEWS_LOGS)/liberty_$$corner.log)"; \
	  $(VIEWS_ENV) MRE_VIEWS_LIBS="$$libs" MRE_VIEWS_SPEF=$(VIEWS)/mre_$$corner.spef MRE_VIEWS_CORNER=$$corner \
	    MRE_VIEWS_SDC=$(VIEWS)/mre_func.sdc \
	    $(VIEWS_OPENROAD) flow/scripts/views_liberty.tcl > $(VIEWS_LOGS)/liberty_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_LOGS)/liberty_$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEWS_LOGS)/liberty_$$corner.log; \
	done

	python3 scripts/check_views.py $(VIEWS)

# REVISION SOURCES
# rev-src builds build/REV/src: the frozen rtl/, tb/, model/, tests/cases/ and design.json with
# the revision's patches applied in order, the cases written again by the patched generator, and
# design.json naming the copy. A patch that needs fuzz or leaves a reject stops the build.
.PHONY: rev-src
REV ?= eco1
REV_PATCHES_eco1 := eco/epoch.patch
REV_PATCHES_eco2 := eco/epoch.patch eco/rob_full.patch
REV_PATCHES_eco3 := eco/epoch.patch eco/rob_full.patch eco/inv_done.patch eco/inv_done_model.patch
REV_SRC := build/$(REV)/src

rev-src:
	@test -n "$(REV_PATCHES_$(REV))" || { echo "rev-src: no revision $(REV)"; exit 1; }
	rm -rf $(REV_SRC)
	mkdir -p $(REV_SRC)/tests
	cp -r rtl tb model design.json $(REV_SRC)/
	cp -r tests/cases $(REV_SRC)/tests/
	rm -rf $(REV_SRC)/model/__pycache__
	for patch_file in $(REV_PATCHES_$(REV)); do \
	  patch -d $(REV_SRC) -p1 -F0 -N --no-backup-if-mismatch -r - -s -i $(CURDIR)/$$patch_file || exit 1; \
	done
	cd $(REV_SRC) && python3 model/gen_cases.py > gen_cases.log
	python3 eco/rebase_design.py $(REV_SRC)/design.json $(REV_SRC)

# REVISION SYNTHESIS
# rev-synth maps the patched copy of REV with the frozen design's synthesis script, in the flow
# variant REV. Its 1_2_yosys.v is files.synth of signoff/mre_REV.toml. It is never placed: the
# layout of a revision comes from the ECO script on the routed database.
.PHONY: rev-synth
REV_RESULTS = $(WORK)/results/asap7/mre/$(REV)
REV_RESULTS_eco3 := $(WORK)/results/asap7/mre/eco3

rev-synth:
	@test -d $(REV_SRC)/rtl || { echo "rev-synth: no $(REV_SRC)/rtl; run make rev-src REV=$(REV)"; exit 1; }
	$(ORFS) FLOW_VARIANT=$(REV) clean_synth
	$(ORFS) FLOW_VARIANT=$(REV) "VERILOG_FILES=$(REV_SRC)/rtl/pkg/mre_pkg.sv $$(ls $(REV_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys
	@grep -E '^ +[0-9]+ .* cells$$' $(WORK)/reports/asap7/mre/$(REV)/synth_stat.txt

# REVISION NETLISTS
# A revision's netlist is synthesised again only when the content of its sources changes: the
# frozen design's synthesis inputs and the revision's patches (stamp rev-REV).
REVS        := eco1 eco2 eco3
REV_NETLIST  = $(WORK)/results/asap7/mre/$(1)/1_2_yosys.v
$(addprefix $(STAMPS)/rev-,$(REVS)): $(STAMPS)/rev-%: FORCE
	$(call stamp,rev-$*,$(SYNTH_INPUTS) $(REV_PATCHES_$*))
$(foreach rev,$(REVS),$(call REV_NETLIST,$(rev))): $(WORK)/results/asap7/mre/%/1_2_yosys.v: $(STAMPS)/rev-%
	$(MAKE) --no-print-directory rev-src REV=$*
	$(MAKE) --no-print-directory rev-synth REV=$*

# REVISION ECOS
# Each revision edits a routed database: eco1 the base after the rounds of its post-route ECO, eco2 the final
# database of eco1. eco1-global and eco2-global make the edits and end after the incremental global
# route (6_eco_global.odb); eco1 and eco2 then route in detail, fill, and write the final report and
# GDS of the flow variant, which signoff/mre_eco1.toml and mre_eco2.toml judge.
ECO1_START ?= $(ECO_R3_RESULTS)/6_final.odb
ECO2_START ?= $(WORK)/results/asap7/mre/eco1/6_final.odb
ECO1_GDS   := $(WORK)/results/asap7/mre/eco1/6_final.gds
ECO2_GDS   := $(WORK)/results/asap7/mre/eco2/6_final.gds
ECO_SCRIPTS := eco/eco_edit.tcl $(ECO_ROUTE_SCRIPTS)

# $(call eco_global,REV,START)
define eco_global
	@test -f $(2) || { echo "$(1)-global: no $(2)"; exit 1; }
	mkdir -p $(WORK)/results/asap7/mre/$(1)
	cp $(2) $(WORK)/results/asap7/mre/$(1)/6_eco_in.odb
	for name in 6_eco_in 6_1_fill 6_final; do cp $(basename $(2)).sdc $(WORK)/results/asap7/mre/$(1)/$$name.sdc; done
	$(ORFS_ROUTE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath eco/$(1).tcl) RUN_LOG_NAME_STEM=6_0_$(1)_global \
	  MRE_ECO_SCRIPTS=$(abspath eco)
	@test -f $(WORK)/results/asap7/mre/$(1)/6_eco_global.odb || { echo "$(1)-global: no 6_eco_global.odb"; exit 1; }
	@grep -E '^$(1): (cells|spares|nets)' $(WORK)/logs/asap7/mre/$(1)/6_0_$(1)_global.log
endef

# $(call eco_first_route,REV): the pin guard (eco/eco_pin_guard.py) and the first route, each in
# an OpenROAD session of its own (flow/scripts/route_retry.tcl says why); writes 6_eco_routed.odb.
define eco_first_route
	@$(MAKE) --no-print-directory machine-check
	rm -f $(WORK)/results/asap7/mre/$(1)/6_eco_guarded.odb $(WORK)/results/asap7/mre/$(1)/6_eco_routed.odb $(WORK)/results/asap7/mre/$(1)/6_1_fill.odb
	mkdir -p $(WORK)/logs/asap7/mre/$(1)
	$(PIN_GUARD) $(WORK)/results/asap7/mre/$(1)/6_eco_global.odb $(WORK)/results/asap7/mre/$(1)/6_eco_guarded.odb \
	  > $(WORK)/logs/asap7/mre/$(1)/6_0_$(1)_pin_guard.log 2>&1 || { tail -5 $(WORK)/logs/asap7/mre/$(1)/6_0_$(1)_pin_guard.log; exit 1; }
	@grep -E '^eco_pin_guard: [0-9]+ cells' $(WORK)/logs/asap7/mre/$(1)/6_0_$(1)_pin_guard.log
	@test -f $(WORK)/results/asap7/mre/$(1)/6_eco_guarded.odb || { echo "$(1): no 6_eco_guarded.odb"; exit 1; }
	$(ORFS_ROUTE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath eco/eco_detail_route.tcl) RUN_LOG_NAME_STEM=6_0_$(1)_route \
	  MRE_FLOW_SCRIPTS=$(abspath flow/scripts)
	@test -f $(WORK)/results/asap7/mre/$(1)/6_eco_routed.odb || { echo "$(1): no 6_eco_routed.odb"; exit 1; }
endef

# $(call eco_finish,REV): at most two cleanup rounds and the fill on 6_eco_routed.odb, each in a
# session of its own, then the final report and GDS.
define eco_finish
	@$(MAKE) --no-print-directory machine-check
	rm -f $(WORK)/results/asap7/mre/$(1)/6_1_fill.odb
	for round in 1 2; do \
	  $(ORFS_ROUTE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath eco/eco_cleanup_route.tcl) RUN_LOG_NAME_STEM=6_0_$(1)_cleanup_$$round \
	    MRE_FLOW_SCRIPTS=$(abspath flow/scripts) || exit 1; \
	done
	$(ORFS_ROUTE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath eco/eco_fill.tcl) RUN_LOG_NAME_STEM=6_0_$(1)_fill \
	  MRE_FLOW_SCRIPTS=$(abspath flow/scripts)
	@test -f $(WORK)/results/asap7/mre/$(1)/6_1_fill.odb || { echo "$(1): no 6_1_fill.odb"; exit 1; }
	$(ORFS_ROUTE) FLOW_VARIANT=$(1) do-6_report do-gds
endef

# $(call eco_route,REV): both, for the revisions, whose routes make starts by name.
define eco_route
	$(call eco_first_route,$(1))
	$(call eco_finish,$(1))
endef

# eco1-route and eco2-route route a revision from its saved 6_eco_global.odb, so that a stopped
# route resumes without the edit.
.PHONY: eco1-global eco2-global eco1-route eco2-route eco1 eco2
eco1-global:
	$(call eco_global,eco1,$(ECO1_START))

eco2-global:
	$(call eco_global,eco2,$(ECO2_START))

eco1-route eco2-route:
	@test -f $(WORK)/results/asap7/mre/$(@:-route=)/6_eco_global.odb || { echo "$@: no 6_eco_global.odb; run make $(@:-route=)-global"; exit 1; }
	$(call eco_route,$(@:-route=))

eco1: $(ECO1_GDS)
$(ECO1_GDS): $(ECO_R3_GDS) $(call REV_NETLIST,eco1) eco/eco1.tcl $(ECO_SCRIPTS)
	$(MAKE) --no-print-directory eco1-global
	$(MAKE) --no-print-directory eco1-route

eco2: $(ECO2_GDS)
$(ECO2_GDS): $(ECO1_GDS) $(call REV_NETLIST,eco2) eco/eco2.tcl $(ECO_SCRIPTS)
	$(MAKE) --no-print-directory eco2-global
	$(MAKE) --no-print-directory eco2-route

# REVISION C, METAL ONLY
# eco3-global rewires spare cells of revision B's final database (eco/eco3.tcl), judged on
# sign-off's parasitics of that database, which eco3-spef extracts first. eco3-route routes in
# detail without moving a cell (eco/eco_metal_route.tcl) and keeps the fill as it stands; the
# final report and GDS then come from the stock steps.
ECO3_START    ?= $(ECO2_GDS:.gds=.odb)
ECO3_GDS      := $(WORK)/results/asap7/mre/eco3/6_final.gds
ECO3_SPEF_DIR := $(WORK)/signoff_spef_eco2/parasitics
METAL_ROUTE    = $(ORFS_ROUTE) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(abspath eco/eco_metal_route.tcl) MRE_FLOW_SCRIPTS=$(abspath flow/scripts)
.PHONY: eco3-spef eco3-global eco3-route eco3

eco3-spef:
	@test -f $(ECO3_START) || { echo "eco3-spef: no $(ECO3_START)"; exit 1; }
	signoff run signoff/mre_eco2.toml -D work=$(WORK) --only parasitics --out $(WORK)/signoff_spef_eco2
	@for corner in SS FF; do test -s $(ECO3_SPEF_DIR)/$$corner.spef || { echo "eco3-spef: no $$corner.spef"; exit 1; }; done

eco3-global:
	@test -f $(REV_RESULTS_eco3)/1_2_yosys.v || { echo "eco3-global: no resynthesised netlist; run make rev-synth REV=eco3"; exit 1; }
	@test -s $(ECO3_SPEF_DIR)/SS.spef || { echo "eco3-global: no sign-off parasitics of revision B; run make eco3-spef"; exit 1; }
	@test -f $(ECO3_START) || { echo "eco3-global: no $(ECO3_START)"; exit 1; }
	cp $(ECO3_START) $(REV_RESULTS_eco3)/6_eco_in.odb
	for name in 6_eco_in 6_1_fill 6_final; do cp $(basename $(ECO3_START)).sdc $(REV_RESULTS_eco3)/$$name.sdc; done
	$(ORFS_ROUTE) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(abspath eco/eco3.tcl) RUN_LOG_NAME_STEM=6_0_eco3_global \
	  MRE_ECO_SCRIPTS=$(abspath eco) MRE_ECO_SPEF_DIR=$(abspath $(ECO3_SPEF_DIR))
	@test -f $(REV_RESULTS_eco3)/6_eco_global.odb || { echo "eco3-global: no 6_eco_global.odb"; exit 1; }
	@grep -E '^eco3: (cells|spares|nets|endpoint|spare )' $(WORK)/logs/asap7/mre/eco3/6_0_eco3_global.log

eco3-route: machine-check
	@test -f $(REV_RESULTS_eco3)/6_eco_global.odb || { echo "eco3-route: no 6_eco_global.odb; run make eco3-global"; exit 1; }
	rm -f $(REV_RESULTS_eco3)/6_eco_routed.odb $(REV_RESULTS_eco3)/6_1_fill.odb
	$(METAL_ROUTE) RUN_LOG_NAME_STEM=6_0_eco3_route MRE_METAL_STEP=route
	for round in 1 2; do $(METAL_ROUTE) RUN_LOG_NAME_STEM=6_0_eco3_cleanup_$$round MRE_METAL_STEP=cleanup || exit 1; done
	$(METAL_ROUTE) RUN_LOG_NAME_STEM=6_0_eco3_close MRE_METAL_STEP=close
	@test -f $(REV_RESULTS_eco3)/6_1_fill.odb || { echo "eco3: no 6_1_fill.odb"; exit 1; }
	$(ORFS_ROUTE) FLOW_VARIANT=eco3 do-6_report do-gds

eco3: $(ECO3_GDS)
$(ECO3_GDS): $(ECO2_GDS) $(call REV_NETLIST,eco3) eco/eco3.tcl eco/eco_metal.tcl eco/eco_metal_route.tcl $(ECO_SCRIPTS)
	$(MAKE) --no-print-directory eco3-spef
	$(MAKE) --no-print-directory eco3-global
	$(MAKE) --no-print-directory eco3-route
