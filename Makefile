# ------------------------------------------------------------------------------
# Makefile  Implementation flow of hakodate_sic
# ------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8

# DESIGN selects the layout: hakodate_sic is the design of record, whose
# base build is release 1.4's frozen layout (run 13), which the APB ECO
# below turns into release 1.5 (run 14), and hakodate_sic_compact is the
# derivative in the smaller outline, whose base build is release 1.6.1's
# frozen layout (run C3). The APB reset ECO turns both into release 1.7.
DESIGN ?= hakodate_sic

ROOT_VERILOG     = $(sort $(wildcard $(CURDIR)/rtl/*.sv))
FROZEN_SRC       = build/frozen/src
FROZEN_VERILOG   = $(patsubst $(CURDIR)/rtl/%,$(CURDIR)/$(FROZEN_SRC)/rtl/%,$(ROOT_VERILOG))
FROZEN16_SRC     = build/frozen16/src
FROZEN16_VERILOG = $(patsubst $(CURDIR)/rtl/%,$(CURDIR)/$(FROZEN16_SRC)/rtl/%,$(ROOT_VERILOG))

# LAYOUT_SDC holds the constraints that the frozen layouts were built and
# repaired with, those of their releases.
ifeq ($(DESIGN),hakodate_sic_compact)
CONFIG        = flow/compact.mk
CONFIG_FILES  = flow/config.mk flow/compact.mk
UTILIZATION   = 65
STAMPS        = $(WORK_HOME)/stamps/compact
VERILOG_FILES = $(FROZEN16_VERILOG)
LAYOUT_SDC    = $(CURDIR)/$(FROZEN16_SRC)/constraints
SOURCES       = frozen-src
else ifeq ($(DESIGN),hakodate_sic)
CONFIG        = flow/config.mk
CONFIG_FILES  = flow/config.mk
UTILIZATION   = 54
STAMPS        = $(WORK_HOME)/stamps
VERILOG_FILES = $(FROZEN_VERILOG)
LAYOUT_SDC    = $(CURDIR)/$(FROZEN_SRC)/constraints
SOURCES       = frozen-src
else
$(error DESIGN is hakodate_sic or hakodate_sic_compact, not $(DESIGN))
endif

# ROOT_LAYOUT=1 lays out the root's RTL under the root's constraints, as
# CI does in a work folder of its own.
ifeq ($(ROOT_LAYOUT),1)
VERILOG_FILES = $(ROOT_VERILOG)
LAYOUT_SDC    = $(CURDIR)/constraints
SOURCES       =
endif
export VERILOG_FILES

RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/base
FINAL   = $(WORK_HOME)/results/asap7/$(DESIGN)/eco

# The flow's goals in one call run one after the other: under a parallel
# make they ran side by side, and CI's placement read a database that was
# still being written.
# ORFS_ROOT reads the constraints at the root, ORFS those of the frozen
# layouts.
ORFS_ROOT = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
              WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
ORFS      = $(ORFS_ROOT) HSIC_FUNC_SDC=$(LAYOUT_SDC)/func.sdc

comma := ,

.PHONY: synth floorplan place cts route eco final check timing early clean-flow FORCE

# ==============================================================================
# Stage keys
# ==============================================================================

# A stage runs again only when the content of its inputs changes. Its key
# file is rewritten only then, so make's time stamps follow the content,
# and a stage that ends with the same result leaves the next one alone.
# The design configuration counts up to the section of the next stage, in
# each of its files.
define key
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | cut -d" " -f1 && $(if $(2),sed -s '/^# $(2)$$/$(comma)$$d',cat) $(CONFIG_FILES) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS     = $(VERILOG_FILES) flow/synth.tcl
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(LAYOUT_SDC)/func.sdc flow/flow.sdc \
                   flow/pins.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
PLACE_INPUTS     = $(RESULTS)/2_floorplan.odb flow/bus.tcl flow/place.tcl \
                   flow/scan_stitch.tcl
CTS_INPUTS       = $(RESULTS)/3_place.odb flow/clock_tree.tcl flow/cts.tcl \
                   flow/scan_reorder.tcl flow/port_registers.tcl
ROUTE_INPUTS     = $(RESULTS)/4_cts.odb
ECO_INPUTS       = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/eco.tcl \
                   flow/port_registers.tcl $(LAYOUT_SDC)/func.sdc $(LAYOUT_SDC)/shift.sdc
FINAL_INPUTS     = $(FINAL)/5_route.odb flow/final_rc.tcl

$(STAMPS)/synth.key: $(SOURCES) FORCE
	$(call key,$(SYNTH_INPUTS),Floorplan)

$(STAMPS)/floorplan.key: $(STAMPS)/synth.done FORCE
	$(call key,$(FLOORPLAN_INPUTS),Placement)

$(STAMPS)/place.key: $(STAMPS)/floorplan.done FORCE
	$(call key,$(PLACE_INPUTS),Clock tree)

$(STAMPS)/cts.key: $(STAMPS)/place.done FORCE
	$(call key,$(CTS_INPUTS),Routing)

$(STAMPS)/route.key: $(STAMPS)/cts.done FORCE
	$(call key,$(ROUTE_INPUTS),Finishing)

$(STAMPS)/eco.key: $(STAMPS)/route.done FORCE
	$(call key,$(ECO_INPUTS),Finishing)

$(STAMPS)/final.key: $(STAMPS)/eco.done FORCE
	$(call key,$(FINAL_INPUTS))

# ==============================================================================
# Stages
# ==============================================================================

# Each stage leaves its database in $(RESULTS), the ECO and the finishing
# stage theirs in $(FINAL), and each starts from the one
# before it.
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# Yosys takes only the clock period from the constraints, so they join at
# the netlist database, which the floorplan stage builds from a fresh copy.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	cp flow/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.key
	$(ORFS) do-place
	touch $@

# The tree is the project's own script, in place of the flow's tree builder.
# The flow's run target does not pass on the session's exit status, so the
# database is removed first and must exist afterwards.
$(STAMPS)/cts.done: $(STAMPS)/cts.key
	rm -f $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -f $(RESULTS)/4_1_cts.odb -a -f $(RESULTS)/4_cts.sdc
	$(ORFS) do-4_cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.key
	$(ORFS) do-route
	touch $@

# The ECO repairs the routed database of the base variant on its extracted
# parasitics and leaves its own in the eco variant, which the finishing
# stage turns into the final database and GDS.
$(STAMPS)/eco.done: $(STAMPS)/eco.key
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.key
	rm -f $(FINAL)/6_*
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds
	touch $@

synth floorplan place cts route eco final: %: $(STAMPS)/%.done

# ==============================================================================
# Second hold round of the derivative
# ==============================================================================

# The derivative's ECO stage routes the whole design again after its repair,
# which moved a repaired scan path of run C2 by 12 ps. The hold round
# repairs the path ends that are short of its margin on the finished
# database and its SPEF, routes only the nets that it touched, and leaves
# its database in the hold variant, which its finishing stage turns into
# the derivative's final database and GDS.
HOLD              = $(WORK_HOME)/results/asap7/$(DESIGN)/hold
HOLD_INPUTS       = $(FINAL)/6_final.odb $(FINAL)/6_final.spef flow/hold.tcl \
                    flow/port_registers.tcl $(LAYOUT_SDC)/func.sdc $(LAYOUT_SDC)/shift.sdc
HOLD_FINAL_INPUTS = $(HOLD)/5_route.odb flow/final_rc.tcl

.PHONY: hold hold-final

$(STAMPS)/hold.key: $(STAMPS)/final.done FORCE
	$(call key,$(HOLD_INPUTS),Finishing)

$(STAMPS)/hold_final.key: $(STAMPS)/hold.done FORCE
	$(call key,$(HOLD_FINAL_INPUTS))

# The script leaves no database when it fails, so the database is removed
# first and must exist afterwards.
$(STAMPS)/hold.done: $(STAMPS)/hold.key
	rm -f $(HOLD)/5_route.odb $(HOLD)/5_route.sdc
	$(ORFS) FLOW_VARIANT=hold run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=5_hold
	test -f $(HOLD)/5_route.odb -a -f $(HOLD)/5_route.sdc
	touch $@

$(STAMPS)/hold_final.done: $(STAMPS)/hold_final.key
	rm -f $(HOLD)/6_*
	$(ORFS) FLOW_VARIANT=hold do-finish do-gds
	touch $@

hold: $(STAMPS)/hold.done
hold-final: $(STAMPS)/hold_final.done

# ==============================================================================
# Frozen sources
# ==============================================================================

# The root holds release 1.7's RTL, constraints and tests. Release 1.6.1's,
# which rebuild run C3 and are the reference of the APB ECO, are a copy of
# the root with the APB reset ECO's patches taken out again, and release
# 1.4's, which rebuild run 13, a copy with the APB ECO's patches taken out
# as well, each in reverse order and without fuzz. The copies are written
# afresh each time, and the stage keys follow the content of their files,
# not their dates. Release 1.7's patches are generated by git diff against
# release 1.6.1's commit, as their headers give, and must be generated
# again when one of their files changes.
RESET_PATCHES = eco/apb_reset_tests.patch eco/apb_reset.patch
APB_PATCHES   = eco/apb_ready_tests.patch eco/apb_ready.patch
FROZEN_COPY   = rtl tb tests model scripts macros constraints flow signoff design.json Makefile

define frozen
	rm -rf $(1).new
	mkdir -p $(1).new $(1)
	cp -rp $(FROZEN_COPY) $(1).new/
	for patch in $(2); do \
	  patch -R -p1 -F0 -s --no-backup-if-mismatch -d $(1).new < $$patch || exit 1; done
	rsync -rlpc --delete --exclude /build $(1).new/ $(1)/
	rm -rf $(1).new
endef

.PHONY: frozen-src

frozen-src:
	$(call frozen,$(FROZEN16_SRC),$(RESET_PATCHES))
	$(call frozen,$(FROZEN_SRC),$(RESET_PATCHES) $(APB_PATCHES))

# ==============================================================================
# APB ECO
# ==============================================================================

# Synthesis of release 1.6.1's RTL is the reference netlist of the ECO,
# whose script edits run 13's final database in the eco variant and leaves
# its own in the apb variant.
APB = $(WORK_HOME)/results/asap7/hakodate_sic/apb

APB_SYNTH_INPUTS = $(FROZEN16_VERILOG) flow/synth.tcl
APB_ECO_INPUTS   = $(FINAL)/6_final.odb $(FINAL)/6_final.spef $(LAYOUT_SDC)/func.sdc \
                   $(RESULTS)/scan_chains.tsv $(APB)/1_2_yosys.v eco/apb_ready.tcl
APB_FINAL_INPUTS = $(APB)/5_route.odb flow/final_rc.tcl

.PHONY: apb-synth apb-eco apb-final

$(STAMPS)/apb_synth.key: frozen-src FORCE
	$(call key,$(APB_SYNTH_INPUTS),Floorplan)

$(STAMPS)/apb_eco.key: $(STAMPS)/final.done $(STAMPS)/apb_synth.done FORCE
	$(call key,$(APB_ECO_INPUTS),Finishing)

$(STAMPS)/apb_final.key: $(STAMPS)/apb_eco.done FORCE
	$(call key,$(APB_FINAL_INPUTS))

$(STAMPS)/apb_synth.done: $(STAMPS)/apb_synth.key
	$(ORFS) FLOW_VARIANT=apb VERILOG_FILES="$(FROZEN16_VERILOG)" do-yosys-canonicalize do-yosys
	touch $@

# The ECO script checks its own result and leaves no database when it
# fails, so the database is removed first and must exist afterwards.
$(STAMPS)/apb_eco.done: $(STAMPS)/apb_eco.key
	rm -f $(APB)/5_route.odb $(APB)/5_route.sdc
	$(ORFS) FLOW_VARIANT=apb run RUN_SCRIPT=$(CURDIR)/eco/apb_ready.tcl RUN_LOG_NAME_STEM=5_apb
	test -f $(APB)/5_route.odb -a -f $(APB)/5_route.sdc
	touch $@

$(STAMPS)/apb_final.done: $(STAMPS)/apb_final.key
	rm -f $(APB)/6_*
	$(ORFS) FLOW_VARIANT=apb do-finish do-gds
	touch $@

apb-synth apb-eco apb-final: apb-%: $(STAMPS)/apb_%.done

# ==============================================================================
# APB reset ECO
# ==============================================================================

# Both designs take the root's RTL and constraints by a functional ECO on
# their final databases, run 14's and run C3's, against the synthesis of
# the root's RTL. The script also repairs hold under the root's
# constraints, and leaves its database in the apb_reset variant.
RESET = $(WORK_HOME)/results/asap7/$(DESIGN)/apb_reset
ifeq ($(DESIGN),hakodate_sic)
RESET_START = $(APB)
RESET_AFTER = $(STAMPS)/apb_final.done
else
RESET_START = $(HOLD)
RESET_AFTER = $(STAMPS)/hold_final.done
endif

RESET_SYNTH_INPUTS = $(ROOT_VERILOG) flow/synth.tcl
RESET_ECO_INPUTS   = $(RESET_START)/6_final.odb $(RESET_START)/6_final.spef constraints/func.sdc \
                     constraints/shift.sdc flow/port_registers.tcl $(RESET)/1_2_yosys.v eco/apb_reset.tcl
RESET_FINAL_INPUTS = $(RESET)/5_route.odb flow/final_rc.tcl

.PHONY: reset-synth reset-eco reset-final

$(STAMPS)/reset_synth.key: FORCE
	$(call key,$(RESET_SYNTH_INPUTS),Floorplan)

$(STAMPS)/reset_eco.key: $(RESET_AFTER) $(STAMPS)/reset_synth.done FORCE
	$(call key,$(RESET_ECO_INPUTS),Finishing)

$(STAMPS)/reset_final.key: $(STAMPS)/reset_eco.done FORCE
	$(call key,$(RESET_FINAL_INPUTS))

$(STAMPS)/reset_synth.done: $(STAMPS)/reset_synth.key
	$(ORFS_ROOT) FLOW_VARIANT=apb_reset VERILOG_FILES="$(ROOT_VERILOG)" do-yosys-canonicalize do-yosys
	touch $@

$(STAMPS)/reset_eco.done: $(STAMPS)/reset_eco.key
	rm -f $(RESET)/5_route.odb $(RESET)/5_route.sdc
	$(ORFS_ROOT) FLOW_VARIANT=apb_reset HSIC_ECO_START=$(RESET_START) \
	  run RUN_SCRIPT=$(CURDIR)/eco/apb_reset.tcl RUN_LOG_NAME_STEM=5_apb_reset
	test -f $(RESET)/5_route.odb -a -f $(RESET)/5_route.sdc
	touch $@

$(STAMPS)/reset_final.done: $(STAMPS)/reset_final.key
	rm -f $(RESET)/6_*
	$(ORFS_ROOT) FLOW_VARIANT=apb_reset do-finish do-gds
	touch $@

reset-synth reset-eco reset-final: reset-%: $(STAMPS)/reset_%.done

# ==============================================================================
# Checks and reports
# ==============================================================================

check: place
	openroad -no_splash -exit -python scripts/check_floorplan.py \
	  --results $(RESULTS) --config $(CONFIG_FILES) --utilization $(UTILIZATION)

# Worst setup path of each unit at the slow corner and, on a routed
# database, worst hold path at the fast one. TIMING_STAGE=6_final
# times the final database with its SPEF.
TIMING_STAGE   ?= 3_place
TIMING_VARIANT ?= $(if $(filter 6_%,$(TIMING_STAGE)),apb_reset,base)

timing: place
	$(ORFS_ROOT) FLOW_VARIANT=$(TIMING_VARIANT) HSIC_TIMING_STAGE=$(TIMING_STAGE) \
	  run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(TIMING_STAGE)_timing

early: place
	signoff run signoff/hakodate_sic.toml --early $(RESULTS)/3_place.odb --out $(WORK_HOME)/early

clean-flow:
	rm -rf $(WORK_HOME)

# ==============================================================================
# Hand-off views
# ==============================================================================

# Each view is written from the final database in an OpenROAD session of its
# own: the layout views, one per mode for the constraints and one per corner
# for the timing models. A database before routing or before the tree is
# taken with EXTRACT=0 or CLOCK_TREE=0, and GDS= when it has no layout.
ODB         ?= $(RESET)/6_final.odb
GDS         ?= $(RESET)/6_final.gds
ifeq ($(DESIGN),hakodate_sic)
VIEWS       ?= build/views
else
VIEWS       ?= build/views_compact
endif
VIEWS_POWER ?= $(VIEWS)-power
EXTRACT     ?= 1
CLOCK_TREE  ?= 1

POWER_REPORT = hakodate_sic_power.rpt

VIEW_CHECK = python3 scripts/check_views.py --odb $(ODB) --clock-tree $(CLOCK_TREE) --threads $(NUM_CORES) \
               $(if $(GDS),,--skip gds) $(if $(filter 0,$(EXTRACT)),--skip spef)

view = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
         WORK_HOME=$(abspath $(VIEWS))/work NUM_CORES=4 \
         HSIC_VIEW=$(1) HSIC_VIEWS_DIR=$(abspath $(VIEWS)) \
         HSIC_VIEWS_ODB=$(abspath $(ODB)) HSIC_VIEWS_EXTRACT=$(EXTRACT) \
         HSIC_CLOCK_TREE=$(CLOCK_TREE) \
         run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1)

.PHONY: views views-fault

# The layout session writes the SPEF that the others read; those run side
# by side, three at a time (about 5 GB each).
VIEW_SESSIONS = func shift slow fast typ

views-session-%:
	$(call view,$*)

$(FINAL)/6_final.odb $(FINAL)/6_final.gds: $(STAMPS)/final.done ;
$(HOLD)/6_final.odb $(HOLD)/6_final.gds: $(STAMPS)/hold_final.done ;
$(APB)/6_final.odb $(APB)/6_final.gds: $(STAMPS)/apb_final.done ;
$(RESET)/6_final.odb $(RESET)/6_final.gds: $(STAMPS)/reset_final.done ;

# The power report is taken from VIEWS_POWER when the one there names the
# database's digest, and is measured there otherwise. Its verdict is left to
# check_views, which fails on a missing report and on a missed limit, so
# that the other views are still written.
views: $(ODB) $(GDS)
	rm -rf $(VIEWS)/work
	rm -f $(VIEWS)/hakodate_sic* $(VIEWS)/MANIFEST
	mkdir -p $(VIEWS) $(VIEWS_POWER)
	$(if $(GDS),cp $(GDS) $(VIEWS)/hakodate_sic.gds)
	$(call view,layout)
	$(MAKE) --no-print-directory -j3 --output-sync=target $(addprefix views-session-,$(VIEW_SESSIONS))
	grep -qs "^# database  $$(sha256sum < $(ODB) | cut -c1-64) " $(VIEWS_POWER)/$(POWER_REPORT) || \
	  python3 scripts/power_ratio.py --odb $(abspath $(ODB)) --work $(abspath $(VIEWS_POWER)) \
	    --report $(abspath $(VIEWS_POWER))/$(POWER_REPORT) > $(VIEWS_POWER)/power.log || true
	cp $(VIEWS_POWER)/$(POWER_REPORT) $(VIEWS)/ || { tail -3 $(VIEWS_POWER)/power.log; exit 1; }
	{ echo "# MANIFEST  Generated by make views from the Makefile of hakodate_sic"; \
	  echo "# commit    $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes')"; \
	  echo "# database  $$(sha256sum $(ODB))"; \
	  cd $(VIEWS) && sha256sum hakodate_sic*; } > $(VIEWS)/MANIFEST
	$(VIEW_CHECK) --views $(VIEWS)

# Each check must fail on its bad view: an abstract that has lost a pin, a
# netlist that has lost a cell, a slow model with one arc moved past the
# tolerance, a power report over a limit and constraints that lean on the
# sign-off command's SDC procedures. The views are linked into a folder of their own with the
# faulty ones beside them, and the good views are checked first so that a
# missing view cannot pass.
VIEWS_FAULT = $(VIEWS)-fault

views-fault:
	$(VIEW_CHECK) --views $(VIEWS)
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	for view in $(abspath $(VIEWS))/hakodate_sic* $(abspath $(VIEWS))/MANIFEST; do \
	  ln -s $$view $(VIEWS_FAULT)/; done
	rm $(VIEWS_FAULT)/hakodate_sic.lef $(VIEWS_FAULT)/hakodate_sic.v $(VIEWS_FAULT)/hakodate_sic_slow.lib \
	  $(VIEWS_FAULT)/$(POWER_REPORT) $(VIEWS_FAULT)/hakodate_sic.sdc
	sed -f tests/faults/views_pin_removed.sed $(VIEWS)/hakodate_sic.lef > $(VIEWS_FAULT)/hakodate_sic.lef
	sed -f tests/faults/views_cell_removed.sed $(VIEWS)/hakodate_sic.v > $(VIEWS_FAULT)/hakodate_sic.v
	awk -f tests/faults/views_arc_moved.awk $(VIEWS)/hakodate_sic_slow.lib > $(VIEWS_FAULT)/hakodate_sic_slow.lib
	sed -f tests/faults/views_power_over.sed $(VIEWS)/$(POWER_REPORT) > $(VIEWS_FAULT)/$(POWER_REPORT)
	sed -f tests/faults/views_sdc_helper.sed $(VIEWS)/hakodate_sic.sdc > $(VIEWS_FAULT)/hakodate_sic.sdc
	if $(VIEW_CHECK) --views $(VIEWS_FAULT) > $(VIEWS_FAULT)/check.log; then \
	  cat $(VIEWS_FAULT)/check.log; echo "check_views passed faulty views"; exit 1; fi
	cat $(VIEWS_FAULT)/check.log
	grep -q '^FAIL  lef pins .*missing: dl_out\[17\],' $(VIEWS_FAULT)/check.log
	grep -q '^FAIL  netlist counts .*differing (netlist/database): BUFx2_ASAP7_75t_R [0-9]*/[0-9]*$$' $(VIEWS_FAULT)/check.log
	grep -q '^FAIL  liberty slow arcs .*over [0-9.]* ps: in_valid setup_rising rise +5\.0 ps' $(VIEWS_FAULT)/check.log
	grep -q '^PASS  liberty fast arcs ' $(VIEWS_FAULT)/check.log
	grep -q '^FAIL  power limits .*missing the limit: idle 19\.5% > 15%' $(VIEWS_FAULT)/check.log
	grep -q '^FAIL  sdc standalone .*not in the netlist: u_missing/CLK, .*source.*sign-off helper named: /opt/signoff, at_mean_arrival' $(VIEWS_FAULT)/check.log

# ==============================================================================
# Power ratios
# ==============================================================================

# Idle and half-rate power of the standard cells against full load, from a
# gate-level simulation of the bench runs. A SPEF beside the database is used
# when there is one, else placement parasitics.
POWER_FAULT  = build/power/fault

.PHONY: power power-fault

power:
	python3 scripts/power_ratio.py --odb $(abspath $(ODB)) --work $(CURDIR)/build/power/run

# The check must fail on an idle run whose clock gates are all held open,
# both on the ratio and, with no open items, on the idle goal.
power-fault:
	mkdir -p $(POWER_FAULT)
	if python3 scripts/power_ratio.py --odb $(abspath $(ODB)) --work $(abspath $(POWER_FAULT)) \
	  --pending /dev/null --stimulus $(CURDIR)/tests/faults/power_idle_ungated.sv > $(POWER_FAULT)/check.log; then \
	  cat $(POWER_FAULT)/check.log; echo "power_ratio passed an ungated idle run"; exit 1; fi
	cat $(POWER_FAULT)/check.log
	grep -q '^POWER RATIO FAIL: .*idle [0-9.]*% > 15%' $(POWER_FAULT)/check.log
	grep -q '^POWER RATIO FAIL: .*idle [0-9.]* mW over the goal of 1.0 mW' $(POWER_FAULT)/check.log

# ==============================================================================
# Clock tree check
# ==============================================================================

# Insertion delay and skew of the built tree, one OpenROAD session per
# corner. A SPEF beside the database is used when there is one, else
# placement parasitics.
CLOCK_FAULT  = build/clock/fault

.PHONY: clock clock-fault

clock:
	python3 scripts/check_clock.py --odb $(ODB) --work build/clock/run

# The check must fail on a copy of the database whose largest clk leaf sits
# behind a chain of buffers, and must name one of those flops as the latest.
# The copy has no SPEF beside it, so it is timed with placement parasitics.
clock-fault:
	rm -rf $(CLOCK_FAULT)
	mkdir -p $(CLOCK_FAULT)
	HSIC_FAULT_ODB=$(abspath $(ODB)) HSIC_FAULT_OUT=$(abspath $(CLOCK_FAULT))/late_leaf.odb \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
	  WORK_HOME=$(abspath $(CLOCK_FAULT))/work NUM_CORES=4 \
	  run RUN_SCRIPT=$(CURDIR)/tests/faults/clock_late_leaf.tcl RUN_LOG_NAME_STEM=clock_late_leaf
	if python3 scripts/check_clock.py --odb $(CLOCK_FAULT)/late_leaf.odb \
	  --work $(CLOCK_FAULT)/run > $(CLOCK_FAULT)/check.log; then \
	  cat $(CLOCK_FAULT)/check.log; echo "check_clock passed a late clock leaf"; exit 1; fi
	cat $(CLOCK_FAULT)/check.log
	grep -q '^CLOCK FAIL: clk skew at SS' $(CLOCK_FAULT)/check.log
	grep -E '^clk +SS +latest ' $(CLOCK_FAULT)/check.log | grep -qF -f $(CLOCK_FAULT)/late_leaf.pins

# ==============================================================================
# Checks on bad inputs
# ==============================================================================

# Each own check must fail on its bad input under tests/faults/. A check
# that passes there fails this target.
.PHONY: faults

faults:
	! python3 scripts/check_gating.py tests/faults/gating_ungated.v
	! python3 scripts/check_vt.py tests/faults/vt_slvt_heavy.v
	! python3 scripts/check_isolation.py tests/faults/isolation_free_running.sv --top isolation_free_running
	! python3 scripts/reset_xcheck.py --netlist tests/faults/reset_unreset.v --top reset_unreset
	! python3 scripts/unit_verdicts.py tests/faults/unit_verdicts_bad.txt --pending /dev/null \
	  --benches sic_input_tb sic_output_tb sic_registers_tb

# ==============================================================================
# Unit benches
# ==============================================================================

# The runners work side by side, one build job each. Their exit codes are
# left to unit_verdicts.py, which reads every bench's verdict against the
# open items, so that a listed failure is reported as open.
UNIT_RUNNERS  = control pair_engine sequencer datapath
UNIT_JOBS    ?= 4
UNIT_PENDING ?= signoff/pending
UNIT_OUT      = build/unit
UNIT_FAULT    = build/unit_fault
UNIT_PATCHES ?= $(sort $(wildcard tests/faults/mutants/*.patch))

.PHONY: unit unit-fault

unit:
	mkdir -p $(UNIT_OUT)
	rm -f $(UNIT_OUT)/verdicts.txt $(UNIT_OUT)/*/verdicts.txt
	for runner in $(UNIT_RUNNERS); do tb/unit/run_$$runner.sh --list || exit 1; done > $(UNIT_OUT)/benches.txt
	$(MAKE) --no-print-directory -j$(UNIT_JOBS) --output-sync=target $(addprefix unit-runner-,$(UNIT_RUNNERS))
	for runner in $(UNIT_RUNNERS); do cat $(UNIT_OUT)/$$runner/verdicts.txt 2> /dev/null; done > $(UNIT_OUT)/verdicts.txt
	python3 scripts/unit_verdicts.py $(UNIT_OUT)/verdicts.txt --pending $(UNIT_PENDING) \
	  --benches $$(cat $(UNIT_OUT)/benches.txt)

unit-runner-%:
	BUILD_JOBS=1 tb/unit/run_$*.sh 2>&1 | tee $(UNIT_OUT)/$*.log

# Each mutant patch is applied to its own copy of rtl/ and must make every
# bench that it names fail. A patch that does not apply, or that one of its
# benches passes, fails the target.
unit-fault:
	rm -rf $(UNIT_FAULT)
	mkdir -p $(UNIT_FAULT)
	date +%s > $(UNIT_FAULT)/started
	@printf '%s\n' $(UNIT_PATCHES) | xargs -P $(UNIT_JOBS) -n 1 tb/unit/run_mutant.sh $(UNIT_FAULT) \
	  | tee $(UNIT_FAULT)/results.txt
	@echo "$$(grep -c '^caught ' $(UNIT_FAULT)/results.txt) of $(words $(UNIT_PATCHES)) patches caught in" \
	  "$$(( $$(date +%s) - $$(cat $(UNIT_FAULT)/started) )) s"
	test $$(grep -c '^caught ' $(UNIT_FAULT)/results.txt) -eq $(words $(UNIT_PATCHES))

# ==============================================================================
# Continuous integration
# ==============================================================================

# The flow is the long pole, so it starts first and keeps its priority. The
# function checks run beside it on every core at a lower priority, so they
# take the cores that the flow leaves idle and all of them once it ends. The
# checks on the placed database follow the flow side by side, and those that
# need only the sources take seconds at the start. Each step's verdict and
# time are counted for the closing line.
CI_OUT   = build/ci
CI_CORES ?= $(shell nproc)

# CI_STAGE names the database that the early sign-off run and the checks
# read, 3_place or else 3_3_place_gp after global placement. The flow writes
# no metric reports here, since CI reads none.
CI_STAGE = 3_3_place_gp
CI_ODB   = $(RESULTS)/$(CI_STAGE).odb
CI_FLOW  = NUM_CORES=$(CI_CORES) SKIP_REPORT_METRICS=1

.PHONY: ci ci-sources ci-function ci-placed ci-flow ci-early ci-floorplan \
        ci-gating ci-vt ci-scan-shift ci-reset-netlist

# The checks of the sources and the function judge the RTL and tests at the
# root. The flow and the checks on the placed database place the compact
# derivative afresh from that RTL, under build/ci.
CI_DESIGN = hakodate_sic_compact

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.verdict $(CI_OUT)/*.seconds
	@date +%s > $(CI_OUT)/started
	-@$(MAKE) --no-print-directory -j3 --output-sync=target DESIGN=$(CI_DESIGN) ROOT_LAYOUT=1 \
	   WORK_HOME=$(CURDIR)/$(CI_OUT)/flow ci-placed ci-function ci-sources
	@python3 scripts/ci_summary.py $(CI_OUT)

ci-sources:
	@scripts/ci_step.sh $(CI_OUT) model \
	  sh -c 'cd model && python3 -m unittest discover -s tests'
	@scripts/ci_step.sh $(CI_OUT) isolation python3 scripts/check_isolation.py
	@scripts/ci_step.sh $(CI_OUT) carry_save_spans python3 scripts/carry_save_spans.py --check
	@scripts/ci_step.sh $(CI_OUT) reset_rtl python3 scripts/reset_xcheck.py
	@scripts/ci_step.sh $(CI_OUT) faults $(MAKE) --no-print-directory faults
	@scripts/ci_step.sh $(CI_OUT) unit nice -n 5 $(MAKE) --no-print-directory unit

ci-function:
	@scripts/ci_step.sh $(CI_OUT) function nice -n 10 \
	  signoff run signoff/hakodate_sic_eco.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_CORES) --out $(CI_OUT)/function

# The checks on the database start only after a flow that passed, and are
# otherwise counted as not run.
ci-placed:
	@scripts/ci_step.sh $(CI_OUT) flow $(MAKE) --no-print-directory ci-flow $(CI_FLOW)
	@if grep -qx passed $(CI_OUT)/flow.verdict; then \
	  $(MAKE) --no-print-directory -j6 --output-sync=target \
	    ci-early ci-floorplan ci-gating ci-vt ci-scan-shift ci-reset-netlist; fi

ci-flow:
ifeq ($(CI_STAGE),3_place)
	$(MAKE) --no-print-directory place
else
	$(MAKE) --no-print-directory floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-$(CI_STAGE)
endif

ci-early:
	@scripts/ci_step.sh $(CI_OUT) early \
	  signoff run signoff/$(CI_DESIGN).toml --early $(CI_ODB) -j $(CI_CORES) --out $(CI_OUT)/early

ci-floorplan:
	@scripts/ci_step.sh $(CI_OUT) floorplan \
	  openroad -no_splash -exit -python scripts/check_floorplan.py \
	  --results $(RESULTS) --config $(CONFIG_FILES) --utilization $(UTILIZATION) --odb $(notdir $(CI_ODB))

ci-gating:
	@scripts/ci_step.sh $(CI_OUT) gating python3 scripts/check_gating.py $(CI_ODB)

ci-vt:
	@scripts/ci_step.sh $(CI_OUT) vt python3 scripts/check_vt.py $(CI_ODB)

ci-scan-shift:
	@scripts/ci_step.sh $(CI_OUT) scan_shift \
	  python3 scripts/scan_shift.py --odb $(CI_ODB) --chains $(RESULTS)/scan_chains.tsv

ci-reset-netlist:
	@scripts/ci_step.sh $(CI_OUT) reset_netlist \
	  python3 scripts/reset_xcheck.py --netlist $(RESULTS)/1_2_yosys.v

# ==============================================================================
# Sign-off
# ==============================================================================

# Each design gets the whole sign-off run on its final database, then the
# project's own checks of the targets that the command does not measure.
# The checks of the RTL and the testbench run once, since both designs are
# laid out from the RTL at the root.
SIGNOFF_STAGE   = reset-final
SIGNOFF_RESULTS = $(RESET)
SIGNOFF_SYNTH   = $(RESET)/1_2_yosys.v
ifeq ($(DESIGN),hakodate_sic)
SIGNOFF_CONFIG  = signoff/hakodate_sic_eco.toml
SIGNOFF_CHAINS  = $(APB)/scan_chains.tsv
else
SIGNOFF_CONFIG  = signoff/hakodate_sic_compact.toml
SIGNOFF_CHAINS  = $(RESULTS)/scan_chains.tsv
endif
SIGNOFF_POWER = build/power/final_$(DESIGN)

.PHONY: signoff signoff-sources signoff-design signoff-run signoff-checks signoff-power signoff-views

signoff:
	$(MAKE) --no-print-directory -k signoff-hakodate_sic signoff-hakodate_sic_compact signoff-sources

signoff-hakodate_sic signoff-hakodate_sic_compact: signoff-%:
	$(MAKE) --no-print-directory DESIGN=$* signoff-design

# The sign-off run, the own checks and the power report with the views run
# side by side; -k lets each finish when another fails.
signoff-design: $(SIGNOFF_STAGE)
	$(MAKE) --no-print-directory -k -j3 --output-sync=target signoff-run signoff-checks signoff-views

# SIGNOFF_FLAGS=--record renews runs/signoff.csv for a layout that changed.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# Each design's checks work in folders of their own, so that make -j2
# signoff can run both designs side by side.
SIGNOFF_WORK = build/checks/$(DESIGN)

signoff-checks:
	openroad -no_splash -exit -python scripts/check_floorplan.py --results $(RESULTS) \
	  --config $(CONFIG_FILES) --utilization $(UTILIZATION) --odb $(SIGNOFF_RESULTS)/6_final.odb
	python3 scripts/check_gating.py --work $(SIGNOFF_WORK)/gating $(SIGNOFF_RESULTS)/6_final.odb
	python3 scripts/check_vt.py --work $(SIGNOFF_WORK)/vt $(SIGNOFF_RESULTS)/6_final.odb
	python3 scripts/scan_shift.py --odb $(SIGNOFF_RESULTS)/6_final.odb --chains $(SIGNOFF_CHAINS) \
	  --work $(SIGNOFF_WORK)/scan_shift
	python3 scripts/reset_xcheck.py --netlist $(SIGNOFF_SYNTH) --work $(SIGNOFF_WORK)/reset_xcheck
	python3 scripts/check_clock.py --odb $(SIGNOFF_RESULTS)/6_final.odb --work build/clock/$(DESIGN) \
	  --design $(DESIGN)

signoff-sources:
	python3 scripts/check_isolation.py
	python3 scripts/reset_xcheck.py
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory unit-fault

# A missed limit is left to check_views, which reads the report.
signoff-power:
	-python3 scripts/power_ratio.py --odb $(SIGNOFF_RESULTS)/6_final.odb --work $(CURDIR)/$(SIGNOFF_POWER) \
	  --report $(CURDIR)/$(SIGNOFF_POWER)/$(POWER_REPORT)

signoff-views: signoff-power
	$(MAKE) --no-print-directory views VIEWS_POWER=$(SIGNOFF_POWER)
