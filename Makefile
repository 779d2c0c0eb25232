# ------------------------------------------------------------------------
# Makefile  Flow, sign-off and CI checks of erne_pbr
# ------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c

FLOW_HOME      ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES      := 4
WORK           := build/erne_pbr
FLOW_VARIANT   := base
RESULTS        := $(WORK)/results/asap7/erne_pbr/$(FLOW_VARIANT)
REPORTS        := $(WORK)/reports/asap7/erne_pbr/$(FLOW_VARIANT)
PLACED         := $(RESULTS)/3_place.odb
SIGNOFF_CONFIG := signoff/erne_pbr.toml

# The platform assigns DONT_USE_CELLS outright, so the list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all synth floorplan place place-repair cts route final eco signoff early ci-flow check-flow \
        own-layout own-pll-slow own-pll-fast own-scan own-reset power-sources views \
        ci ci-signoff ci-units ci-taps ci-pll-views ci-model ci-reset-x ci-check-flow ci-early ci-floorplan ci-scan clean

all: final

# ------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Setup repair on the legalized placement, to judge timing before the tree;
# the flow itself goes on from 3_place.odb.
place-repair:
	$(ORFS) place_repair_timing

# The tree stage leaves the order of some objects in its database to its
# threads: at 10 threads, three runs from one placement gave three
# checksums with the same DEF, and the global route that follows differed
# (runs 13 and 14). At one thread it repeated, in 8 minutes instead of 4
# to 6, so it runs on one thread after a placement at NUM_CORES.
cts:
	$(ORFS) place
	$(ORFS) NUM_CORES=1 cts

route: cts
	$(ORFS) route

final: cts
	$(ORFS) final

# Through global placement and the chains, then legalized, so that the
# checks read cells on their rows
ci-flow:
	$(ORFS) place

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

ECO_RESULTS    := $(WORK)/results/asap7/erne_pbr/eco
FINAL_ODB      := $(ECO_RESULTS)/6_final.odb
OWN_REPORTS    := $(REPORTS)/own

# Last repairs on the routed database, written as the variant eco, from
# which ORFS's final report and GDS steps run again
eco: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ERNE_ECO_RESULTS=$(CURDIR)/$(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The project's own checks and reports on the final layout, then every
# group of the sign-off command. A failing own check does not stop the
# others or the sign-off run; the make fails at the end.
signoff: eco
	@failed=0; \
	for step in $(OWN_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff: $$step FAILED"; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -D work=$(WORK) -D variant=eco || failed=$$((failed + 1)); \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

OWN_STEPS := own-layout own-pll-slow own-pll-fast own-scan own-reset

# The own checks read release 1.0.1's final layout unless the envelope
# floor's targets name the ECO's (env-floor-signoff).
OWN_ODB         = $(FINAL_ODB)
OWN_RESULTS     = $(ECO_RESULTS)
OWN_SCAN_REPORT = $(REPORTS)/scan_chains_cts.rpt
OWN_RTL_ROOT    = .
OWN_TAG         = final

own-layout:
	test -f $(OWN_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_$(OWN_TAG) \
	  SCAN_EXPECTED=1 PLACED_ODB=$(CURDIR)/$(OWN_ODB)

own-pll-slow own-pll-fast: own-pll-%:
	test -f $(OWN_ODB)
	mkdir -p $(OWN_REPORTS)
	PLL_ODB=$(OWN_ODB) PLL_SPEF=$(OWN_RESULTS)/6_final.spef PLL_SDC=constraints/erne_pbr_func.sdc PLL_CORNER=$* \
	  PLL_LIBS="$$($(ORFS) -s print-$(if $(filter slow,$*),SLOW,FAST)_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/pll_pin_report.tcl 2>&1 \
	  | tee $(OWN_REPORTS)/pll_pins_$*.rpt

early: ci-flow
	$(MAKE) --no-print-directory ci-early

# Unconstrained endpoints and constraints that match nothing in both modes,
# illegal macros and unconnected supplies
check-flow: ci-flow
	$(MAKE) --no-print-directory ci-check-flow

# Shift through every chain of the final netlist
own-scan:
	test -f $(OWN_ODB)
	mkdir -p $(OWN_REPORTS)
	python3 scripts/scan_shift.py $(OWN_ODB) --report $(OWN_SCAN_REPORT) --work build/scan_shift/$(OWN_TAG) 2>&1 \
	  | tee $(OWN_REPORTS)/scan_shift.rpt

# Four-state run: no output unknown after reset, on the RTL and on the
# final netlist (idle after reset there, since a stream takes 9 minutes)
own-reset:
	test -f $(OWN_ODB)
	mkdir -p $(OWN_REPORTS)
	{ bash $(OWN_RTL_ROOT)/scripts/reset_x.sh build/xreset/rtl_$(OWN_TAG) && \
	  bash $(OWN_RTL_ROOT)/scripts/reset_x.sh --gate $(OWN_ODB) build/xreset/$(OWN_TAG); } 2>&1 | tee $(OWN_REPORTS)/reset_x.rpt

# ------------------------------------------------------------------------
# Release 1.1: the envelope floor as a functional ECO
# ------------------------------------------------------------------------

# The patched copy: the checkout's sources with eco/env_floor's RTL and
# bench patches applied. It is built in a scratch folder and synchronised
# by content, so that files the patches leave alone keep their dates and
# the copy's synthesis runs again only when its sources change.
FLOOR          := build/env_floor
FLOOR_SRC      := $(FLOOR)/src
FLOOR_WORK     := $(FLOOR)/work
FLOOR_SYNTH    := $(FLOOR_WORK)/results/asap7/erne_pbr/base/1_2_yosys.v
FLOOR_DESIGN   := $(FLOOR)/design.json
FLOOR_COPY     := design.json rtl tb tests model flow constraints views doc scripts
FLOOR_ORFS      = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(FLOOR_SRC)/flow/config.mk WORK_HOME=$(FLOOR_WORK) FLOW_VARIANT=base \
                  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: env-floor-src env-floor-synth

env-floor-src:
	rm -rf $(FLOOR)/scratch
	mkdir -p $(FLOOR)/scratch $(FLOOR_SRC)
	cp -r $(FLOOR_COPY) $(FLOOR)/scratch/
	patch -p1 -s -d $(FLOOR)/scratch < eco/env_floor/rtl.patch
	patch -p1 -s -d $(FLOOR)/scratch < eco/env_floor/bench.patch
	rsync -rc --delete $(FLOOR)/scratch/ $(FLOOR_SRC)/
	rm -rf $(FLOOR)/scratch
	python3 scripts/env_floor_design.py $(FLOOR_SRC)/design.json $(FLOOR_SRC) $(FLOOR_DESIGN)

# The patched copy synthesised with release 1.0's settings: the source of
# the new logic of the database ECO, and files.synth of its sign-off
env-floor-synth: env-floor-src
	$(FLOOR_ORFS) synth
	test -s $(FLOOR_SYNTH)

# The patch of the database: the changed points, new registers and the
# cones to copy, from release 1.0's netlist and the copy's, and the nets
# of the start database that the cones can reuse
FLOOR_PLAN     := $(FLOOR)/plan
FLOOR_LIBDIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOOR_PATCH_VARIANT ?= env_floor_patch
FLOOR_VARIANT  ?= env_floor
FLOOR_PATCHED  := $(WORK)/results/asap7/erne_pbr/$(FLOOR_PATCH_VARIANT)
FLOOR_RESULTS  := $(WORK)/results/asap7/erne_pbr/$(FLOOR_VARIANT)
FLOOR_REPORTS  := $(WORK)/reports/asap7/erne_pbr/$(FLOOR_VARIANT)
FLOOR_ODB      := $(FLOOR_RESULTS)/6_final.odb
FLOOR_START    := $(FINAL_ODB)

# The route of the ECO: own (the changed nets over the other nets' own
# wires, the route of release 1.0.1's ECO; make's default since runs/19),
# signal (every signal net routed again on the locked placement, the clock
# nets' wires kept as the router's start; runs/17) or held (the other nets
# held as special wires)
FLOOR_ROUTE    ?= own

# Free sites left and right of each new cell
FLOOR_PADDING  ?= 2

# FLOOR_GUARD = m2 (make's default since runs/19; empty turns it off): the
# own route and the repair round's route also route again every other net
# whose wire ends on a pin's M2 shape apart from the pin's access point,
# across a grid line, where runs/16 and 17 stopped on DRT-1231
# (scripts/pin_contacts_lib.tcl, runs/18). FLOOR_ECO_ROUTE is the repair
# round's route: own (only the repaired nets over the other wires) or
# signal (runs/17).
FLOOR_GUARD    ?= m2
FLOOR_ECO_ROUTE ?= own

.PHONY: env-floor-plan env-floor-patch env-floor env-floor-signoff env-floor-checks env-floor-frozen env-floor-fault-cone

env-floor-plan: env-floor-synth
	test -f $(RESULTS)/1_2_yosys.v || $(ORFS) synth
	test -f $(FLOOR_START) || $(MAKE) --no-print-directory eco
	NAMES_ODB=$(FLOOR_START) NAMES_OUT=$(FLOOR)/start_nets.txt \
	  openroad -no_init -no_splash -exit scripts/db_net_names.tcl
	python3 scripts/env_floor_plan.py --old $(RESULTS)/1_2_yosys.v --new $(FLOOR_SYNTH) --libdir $(FLOOR_LIBDIR) \
	  --db-nets $(FLOOR)/start_nets.txt --plan $(FLOOR_PLAN).json --tcl $(FLOOR_PLAN).tcl | tee $(FLOOR_PLAN).log

# Release 1.0.1's routed database, made by its own flow when it is missing,
# then the patch, placement, chains, leaf buffers and the route of the
# changed nets, and ORFS's final report, which extracts the patched layout
# A route that stops on a start cell's pin without an access point
# (DRT-1231) is tried again with that cell's signal nets routed too, up to
# three tries; the cells are kept in $(FLOOR)/dirty_$(FLOOR_PATCH_VARIANT).txt.
FLOOR_PATCH_LOG = $(WORK)/logs/asap7/erne_pbr/$(FLOOR_PATCH_VARIANT)/env_floor_patch.log

env-floor-patch: env-floor-plan
	md5sum $(FLOOR_START) | tee $(FLOOR)/start.md5
	rm -f $(FLOOR)/dirty_$(FLOOR_PATCH_VARIANT).txt
	for try in 1 2 3; do \
	  $(ORFS) FLOW_VARIANT=$(FLOOR_PATCH_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/env_floor_eco.tcl \
	    RUN_LOG_NAME_STEM=env_floor_patch ERNE_FLOOR_START=$(CURDIR)/$(FLOOR_START) \
	    ERNE_FLOOR_PLAN=$(CURDIR)/$(FLOOR_PLAN).tcl ERNE_FLOOR_RESULTS=$(CURDIR)/$(FLOOR_PATCHED) \
	    ERNE_FLOOR_SCAN_REPORT=$(CURDIR)/$(FLOOR)/scan_chains_$(FLOOR_VARIANT).rpt \
	    ERNE_FLOOR_LEAF_FANOUT=16 ERNE_FLOOR_CHAIN_CAP=16 ERNE_FLOOR_PADDING=$(FLOOR_PADDING) \
	    ERNE_FLOOR_ROUTE=$(FLOOR_ROUTE) ERNE_FLOOR_DIRTY=$(CURDIR)/$(FLOOR)/dirty_$(FLOOR_PATCH_VARIANT).txt \
	    $(if $(FLOOR_STOP),ERNE_FLOOR_STOP=$(FLOOR_STOP)) $(if $(FLOOR_FLOP_FLAVOUR),ERNE_FLOOR_FLOP_FLAVOUR=$(FLOOR_FLOP_FLAVOUR)) \
	    $(if $(FLOOR_GUARD),ERNE_FLOOR_GUARD=$(FLOOR_GUARD)) \
	    && break; \
	  grep -q 'ERROR DRT-1231' $(FLOOR_PATCH_LOG) || exit 1; \
	  test $$try -lt 3 || exit 1; \
	  sed -n 's/.*ERROR DRT-1231\] Pin \(.*\)\/[A-Za-z0-9_]* does not have access point.*/\1/p' $(FLOOR_PATCH_LOG) \
	    | tee -a $(FLOOR)/dirty_$(FLOOR_PATCH_VARIANT).txt; \
	  cp $(FLOOR_PATCH_LOG) $(FLOOR_PATCH_LOG:.log=_try$$try.log); \
	done
	$(if $(FLOOR_STOP),,$(ORFS) FLOW_VARIANT=$(FLOOR_PATCH_VARIANT) do-6_report)

# The repair round of release 1.0.1 (flow/eco.tcl) on the extracted
# patched layout, then ORFS's final report and GDS of the variant env_floor.
# Its route takes the repaired nets over the other nets' wires, with the
# guard (FLOOR_ECO_ROUTE, FLOOR_GUARD; runs/19); without the guard it
# stopped on DRT-1231 (runs/17). The margins are release 1.0.1's: with 15
# and 10 ps the repair stopped on RSZ-0074 (runs/17).
FLOOR_ECO_SETUP_MARGIN ?= 10
FLOOR_ECO_HOLD_MARGIN  ?= 5

# The round runs twice: the second reads the extraction of the first's
# route, since the route of the repaired and guarded nets moved setup at
# SS by up to 13 ps from the round's own estimate (-3.3 ps at sign-off
# after the first round in runs/20).
FLOOR_ROUND_VARIANT ?= env_floor_round
FLOOR_ROUND_RESULTS := $(WORK)/results/asap7/erne_pbr/$(FLOOR_ROUND_VARIANT)
FLOOR_ECO_ROUND = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ERNE_ECO_PIN_ACCESS=full ERNE_ECO_ROUTE=$(FLOOR_ECO_ROUTE) \
	  ERNE_ECO_SETUP_MARGIN=$(FLOOR_ECO_SETUP_MARGIN) ERNE_ECO_HOLD_MARGIN=$(FLOOR_ECO_HOLD_MARGIN) \
	  $(if $(FLOOR_GUARD),ERNE_ECO_GUARD=$(FLOOR_GUARD))

.PHONY: env-floor-round env-floor-close

env-floor-round: env-floor-patch
	$(FLOOR_ECO_ROUND) FLOW_VARIANT=$(FLOOR_PATCH_VARIANT) ERNE_ECO_RESULTS=$(CURDIR)/$(FLOOR_ROUND_RESULTS)
	$(ORFS) FLOW_VARIANT=$(FLOOR_ROUND_VARIANT) do-6_report

env-floor-close:
	test -f $(FLOOR_ROUND_RESULTS)/6_final.spef
	$(FLOOR_ECO_ROUND) FLOW_VARIANT=$(FLOOR_ROUND_VARIANT) ERNE_ECO_RESULTS=$(CURDIR)/$(FLOOR_RESULTS)
	$(ORFS) FLOW_VARIANT=$(FLOOR_VARIANT) do-6_report do-gds

env-floor: env-floor-round
	$(MAKE) --no-print-directory env-floor-close

# The [frozen] exceptions of the ECO's sign-off, from the patch's report
env-floor-frozen:
	python3 scripts/env_floor_frozen.py $(WORK)/reports/asap7/erne_pbr/$(FLOOR_PATCH_VARIANT)/env_floor_patch.rpt \
	  signoff/erne_pbr_env_floor.frozen.toml

# The own checks of release 1.0 on the ECO's layout, then every group of
# the sign-off command with the ECO's configuration. As in make signoff, a
# failing check does not stop the others, and the make fails at the end.
FLOOR_SIGNOFF  := signoff/erne_pbr_env_floor.toml
FLOOR_OWN      := OWN_ODB=$(FLOOR_ODB) OWN_RESULTS=$(FLOOR_RESULTS) OWN_REPORTS=$(FLOOR_REPORTS)/own \
                  OWN_SCAN_REPORT=$(FLOOR)/scan_chains_$(FLOOR_VARIANT).rpt OWN_RTL_ROOT=$(FLOOR_SRC) OWN_TAG=env_floor

env-floor-signoff: env-floor
	$(MAKE) --no-print-directory env-floor-checks

env-floor-checks:
	@failed=0; \
	for step in $(OWN_STEPS); do \
	  echo "env-floor-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step $(FLOOR_OWN) || { failed=$$((failed + 1)); echo "env-floor-checks: $$step FAILED"; }; \
	done; \
	signoff run $(FLOOR_SIGNOFF) -D work=$(WORK) -D variant=$(FLOOR_VARIANT) || failed=$$((failed + 1)); \
	echo "env-floor-checks: $$failed failed"; \
	test $$failed -eq 0

# A fault of the ECO's sign-off: the patch with the cone of one changed
# register left out, placed and written where the final layout goes, for
# the equivalence check. It reads only built files, so that it runs in
# the sign-off's copy of the project without building anything else.
FLOOR_FAULT_REGISTER := u_output_unit.envelope[3]

env-floor-fault-cone:
	python3 scripts/env_floor_plan.py --old $(RESULTS)/1_2_yosys.v --new $(FLOOR_SYNTH) --libdir $(FLOOR_LIBDIR) \
	  --db-nets $(FLOOR)/start_nets.txt --plan $(FLOOR)/fault_plan.json --tcl $(FLOOR)/fault_plan.tcl \
	  --skip '$(FLOOR_FAULT_REGISTER)'
	$(ORFS) FLOW_VARIANT=env_floor_fault run RUN_SCRIPT=$(CURDIR)/flow/env_floor_eco.tcl \
	  RUN_LOG_NAME_STEM=env_floor_fault ERNE_FLOOR_START=$(CURDIR)/$(FLOOR_START) \
	  ERNE_FLOOR_PLAN=$(CURDIR)/$(FLOOR)/fault_plan.tcl \
	  ERNE_FLOOR_RESULTS=$(CURDIR)/$(WORK)/results/asap7/erne_pbr/env_floor_fault \
	  ERNE_FLOOR_SCAN_REPORT=$(CURDIR)/$(FLOOR)/scan_chains_fault.rpt \
	  ERNE_FLOOR_LEAF_FANOUT=16 ERNE_FLOOR_CHAIN_CAP=16 ERNE_FLOOR_PADDING=$(FLOOR_PADDING) ERNE_FLOOR_STOP=placed
	mkdir -p $(FLOOR_RESULTS)
	cp $(WORK)/results/asap7/erne_pbr/env_floor_fault/env_floor_placed.odb $(FLOOR_ODB)

# Records of the ECO: the clock arrival of every sink under the branches
# that gained a leaf buffer, on release 1.0.1's layout and the ECO's, one
# corner a session; and a picture of the changed cells
FLOOR_RECORD   := $(FLOOR)/record
FLOOR_BRANCHES  = $$(sed -n 's/^leaf .* branch \([^ ]*\)$$/\1/p' $(WORK)/reports/asap7/erne_pbr/$(FLOOR_PATCH_VARIANT)/env_floor_patch.rpt | sort -u)

.PHONY: env-floor-latency env-floor-picture env-floor-stage

env-floor-latency:
	mkdir -p $(FLOOR_RECORD)
	for corner in slow fast; do \
	  libs="$$($(ORFS) -s print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	  for side in start final; do \
	    if [ $$side = start ]; then odb=$(FLOOR_START); spef=$(ECO_RESULTS)/6_final.spef; \
	    else odb=$(FLOOR_ODB); spef=$(FLOOR_RESULTS)/6_final.spef; fi; \
	    LATENCY_ODB=$$odb LATENCY_SPEF=$$spef LATENCY_LIBS="$$libs" LATENCY_SDC=constraints/erne_pbr_func.sdc \
	      LATENCY_BRANCHES="$(FLOOR_BRANCHES)" LATENCY_OUT=$(FLOOR_RECORD)/latency_$${side}_$$corner.tsv \
	      openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/branch_latency.tcl \
	      > $(FLOOR_RECORD)/latency_$${side}_$$corner.log 2>&1 || { tail -5 $(FLOOR_RECORD)/latency_$${side}_$$corner.log; exit 1; }; \
	  done; \
	  python3 scripts/branch_latency.py $(FLOOR_RECORD)/latency_start_$$corner.tsv \
	    $(FLOOR_RECORD)/latency_final_$$corner.tsv $$corner --out $(FLOOR_RECORD)/latency_$$corner.txt || exit 1; \
	done

# Worst slack at the envelope stage on release 1.0.1's layout and the
# ECO's, at the slow and fast corners
FLOOR_STAGE    := u_output_unit.envelope*

env-floor-stage:
	mkdir -p $(FLOOR_RECORD)
	rm -f $(FLOOR_RECORD)/stage_slack.txt
	for corner in slow fast; do \
	  libs="$$($(ORFS) -s print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	  for side in start final; do \
	    if [ $$side = start ]; then odb=$(FLOOR_START); spef=$(ECO_RESULTS)/6_final.spef; \
	    else odb=$(FLOOR_ODB); spef=$(FLOOR_RESULTS)/6_final.spef; fi; \
	    SLACK_ODB=$$odb SLACK_SPEF=$$spef SLACK_LIBS="$$libs" SLACK_SDC=constraints/erne_pbr_func.sdc \
	      SLACK_CELLS='$(FLOOR_STAGE)' SLACK_CORNER="$$side $$corner" \
	      openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/stage_slack.tcl 2>&1 \
	      | grep '^stage_slack' | tee -a $(FLOOR_RECORD)/stage_slack.txt || exit 1; \
	  done; \
	done

env-floor-picture:
	mkdir -p $(FLOOR_RECORD) $(OUT)
	DUMP_ODB=$(FLOOR_START) DUMP_OUT=$(FLOOR_RECORD)/start.tsv \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/layout_dump.tcl
	DUMP_ODB=$(FLOOR_ODB) DUMP_OUT=$(FLOOR_RECORD)/final.tsv \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/eco_picture.py $(FLOOR_RECORD)/start.tsv $(FLOOR_RECORD)/final.tsv \
	  $(OUT)/env_floor_changes.png --title "release 1.1: changed cells"

# Pins that a net's wire touches apart from the pin's preferred access
# point, across a global-routing grid line: where an incremental route can
# stop on DRT-1231 (scripts/pin_contacts.tcl). CONTACTS_ODB is release
# 1.0.1's layout unless set; CONTACTS_PIN_ACCESS = 1 computes the pin
# access first, as the ECO's route does, for an ODB written before a route.
CONTACTS_ODB        ?= $(FLOOR_START)
CONTACTS_PIN_ACCESS ?= 0
CONTACTS_TAG        ?= start
CONTACTS_OUT        := $(FLOOR_RECORD)/contacts_$(CONTACTS_TAG)

.PHONY: pin-contacts

pin-contacts:
	mkdir -p $(FLOOR_RECORD)
	CONTACTS_ODB=$(CONTACTS_ODB) CONTACTS_PIN_ACCESS=$(CONTACTS_PIN_ACCESS) CONTACTS_LAYERS=M2-M7 \
	  CONTACTS_THREADS=$(NUM_CORES) CONTACTS_REPORT=$(CONTACTS_OUT).rpt CONTACTS_NETS=$(CONTACTS_OUT)_nets.txt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/pin_contacts.tcl > $(CONTACTS_OUT).log 2>&1 \
	  || { tail -5 $(CONTACTS_OUT).log; exit 1; }
	grep 'FLW-1100' $(CONTACTS_OUT).log || { tail -5 $(CONTACTS_OUT).log; exit 1; }

# The hand-off views of release 1.1 and their QA, from the ECO's layout,
# and the abstract compared with release 1.0.1's, which must be equal
FLOOR_HANDOFF  := $(WORK)/handoff_env_floor

.PHONY: env-floor-views

env-floor-views:
	$(MAKE) --no-print-directory views views-check FINAL_ODB=$(FLOOR_ODB) ECO_RESULTS=$(FLOOR_RESULTS) \
	  HANDOFF=$(FLOOR_HANDOFF)
	test -f $(WORK)/handoff/erne_pbr.lef || $(MAKE) --no-print-directory views-abstract HANDOFF=$(WORK)/handoff
	cmp $(WORK)/handoff/erne_pbr.lef $(FLOOR_HANDOFF)/erne_pbr.lef
	@echo "env-floor-views: the abstract of release 1.1 equals release 1.0.1's"

# ------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------

HANDOFF        ?= $(WORK)/handoff
VIEW_LOGS      := $(HANDOFF)/logs
VIEW_CORNERS   := slow typical fast
VIEW_RUN        = openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_views.tcl
VIEW_LAYOUT     = VIEW_ODB=$(FINAL_ODB) VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_DIR=$(HANDOFF)

# The kit's lists come from ORFS, run with a scratch work folder of its
# own, because reading its settings rewrites a file in the work folder.
VIEW_ORFS       = $(ORFS) WORK_HOME=$(abspath $(VIEW_LOGS))/orfs
VIEW_LIBS_slow    := SLOW_LIB_FILES
VIEW_LIBS_typical := TC_NLDM_LIB_FILES FAKERAM_LIB
VIEW_LIBS_fast    := FAST_LIB_FILES
VIEW_PLL_typical  := views/pm_pll_tt.lib

.PHONY: views-libs views-files views-constraints views-models views-abstract views-check

PLL_HANDOFF    := views/pm_pll.lef views/pm_pll_ss.lib views/pm_pll_tt.lib views/pm_pll_ff.lib \
                  views/pm_pll_model.sv tb/erne_pbr_bench_pkg.sv

# GDS, DEF, netlist and parasitics of the final layout, stand-alone SDC of
# both modes at each corner, the abstract, a timing model for each corner,
# and the PLL's views
views: views-files views-constraints views-models views-abstract
	cp $(PLL_HANDOFF) $(HANDOFF)/
	ls -l $(HANDOFF)

views-libs:
	test -f $(FINAL_ODB)
	mkdir -p $(VIEW_LOGS)
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in \
	    slow)    names="$(VIEW_LIBS_slow)";    extra="" ;; \
	    typical) names="$(VIEW_LIBS_typical)"; extra="$(VIEW_PLL_typical)" ;; \
	    fast)    names="$(VIEW_LIBS_fast)";    extra="" ;; \
	  esac; \
	  for name in $$names; do $(VIEW_ORFS) -s print-$$name | sed 's/^[A-Z_]*: //'; done > $(VIEW_LOGS)/libs_$$corner.txt; \
	  for lib in $$extra; do echo $(CURDIR)/$$lib; done >> $(VIEW_LOGS)/libs_$$corner.txt; \
	  test -s $(VIEW_LOGS)/libs_$$corner.txt; \
	done

views-files:
	test -f $(FINAL_ODB)
	mkdir -p $(HANDOFF) $(VIEW_LOGS)
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/erne_pbr.gds
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/erne_pbr.v
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/erne_pbr.spef
	if [ -f $(ECO_RESULTS)/6_final.def ]; then \
	  cp $(ECO_RESULTS)/6_final.def $(HANDOFF)/erne_pbr.def; \
	else \
	  VIEW_STEP=def $(VIEW_LAYOUT) $(VIEW_RUN) > $(VIEW_LOGS)/def.log 2>&1 || { tail -20 $(VIEW_LOGS)/def.log; exit 1; }; \
	fi

# One session for each mode and corner, as sign-off times them
views-constraints: views-libs
	mkdir -p $(HANDOFF)
	for mode in func shift; do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(VIEW_LOGS)/constraints_$${mode}_$$corner.log; \
	    VIEW_STEP=constraints $(VIEW_LAYOUT) VIEW_SDC=constraints/erne_pbr_$$mode.sdc VIEW_MODE=$$mode \
	      VIEW_CORNER=$$corner VIEW_LIBS="$$(cat $(VIEW_LOGS)/libs_$$corner.txt)" $(VIEW_RUN) > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep '^handoff_views: \(arrival\|input slew\)' $$log; \
	  done; \
	done

views-models: views-constraints
	for corner in $(VIEW_CORNERS); do \
	  log=$(VIEW_LOGS)/model_$$corner.log; \
	  VIEW_STEP=model $(VIEW_LAYOUT) VIEW_SDC=$(HANDOFF)/erne_pbr_model_$$corner.sdc VIEW_CORNER=$$corner \
	    VIEW_ARCS=$(VIEW_LOGS)/model_arcs_$$corner.txt \
	    VIEW_LIBS="$$(cat $(VIEW_LOGS)/libs_$$corner.txt)" $(VIEW_RUN) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  python3 scripts/model_outputs.py --lib $(HANDOFF)/erne_pbr_$$corner.lib \
	    --arcs $(VIEW_LOGS)/model_arcs_$$corner.txt || exit 1; \
	done

views-abstract:
	test -f $(FINAL_ODB)
	mkdir -p $(HANDOFF) $(VIEW_LOGS)
	VIEW_STEP=abstract $(VIEW_LAYOUT) $(VIEW_RUN) > $(VIEW_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/abstract.log; exit 1; }
	grep '^handoff_views:' $(VIEW_LOGS)/abstract.log

# QA of the hand-off: abstract against the routed DEF, models against flat
# timing of the netlist and parasitics at each corner, stand-alone SDC
# against the committed one
views-check: views-libs
	test -f $(FINAL_ODB)
	python3 scripts/check_views.py --handoff $(HANDOFF) --libs $(VIEW_LOGS) --work $(VIEW_LOGS)/check \
	  --odb $(FINAL_ODB) --threads $(NUM_CORES) 2>&1 | tee $(VIEW_LOGS)/views_check.rpt

# Bump positions for [power] in the sign-off configuration, from the grid
power-sources:
	test -f $(RESULTS)/2_floorplan.odb
	SOURCES_ODB=$(RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit flow/power_sources.tcl 2>&1 \
	  | grep -E '^(# \[power\]|sources\.)'

# ------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------

CI_STEPS      := ci-signoff ci-units ci-taps ci-pll-views ci-model ci-reset-x ci-place ci-check-flow ci-early \
                 ci-floorplan ci-scan ci-floor
CI_AFTER_FLOW := ci-check-flow ci-early ci-floorplan ci-scan
CI_LOGS       := build/ci
CI_PLACED     := $(RESULTS)/3_ci_legalized.odb

# The checks of the placed database read the flow's own 3_place.odb when
# run alone, and CI's legalized global placement within make ci.
CHECK_ODB     := $(PLACED)

# Threads: NUM_CORES for the flow, 5 for the sign-off run beside it, at
# most 3 for the short steps and 2 for the envelope floor's bench, then 3
# for each check of the placed database, so that CI stays within 14.
CI_SIGNOFF_CORES := 5
CI_CHECK_CORES   := 3
CI_FLOOR_CORES   := 2

.PHONY: ci-place ci-floor

# Four lanes run side by side: the sign-off run, the short steps one after
# another, the envelope floor's patched copy with its lock, design and bench,
# and the flow followed by the checks of its database, which run together. Each step writes build/ci/STEP.log and STEP.status, a failed
# step's log is printed at the end, and the last line counts the steps.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(CI_STEPS:%=$(CI_LOGS)/%.status) || true
	@passed=0; failed=0; failed_steps=; \
	for step in $(CI_STEPS); do \
	  status=missing; seconds=0; \
	  if [ -f $(CI_LOGS)/$$step.status ]; then read status seconds < $(CI_LOGS)/$$step.status; fi; \
	  printf 'ci: %-14s %-8s %5s s\n' $$step $$status $$seconds; \
	  if [ "$$status" = passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; \
	  fi; \
	done; \
	for step in $$failed_steps; do \
	  if [ -f $(CI_LOGS)/$$step.log ]; then \
	    echo "ci: ---- $$step FAILED, log $(CI_LOGS)/$$step.log"; \
	    cat $(CI_LOGS)/$$step.log; \
	    echo "ci: ---- end of $$step"; \
	  elif grep -q '^not-run ' $(CI_LOGS)/$$step.status 2> /dev/null; then \
	    echo "ci: ---- $$step not run because the flow failed"; \
	  else \
	    echo "ci: ---- $$step FAILED without a log"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lanes. The checks of the placed database also wait for the other two
# lanes, which end well before the flow, so that their threads never add up.
$(CI_LOGS)/ci-taps.status:       $(CI_LOGS)/ci-units.status
$(CI_LOGS)/ci-pll-views.status:  $(CI_LOGS)/ci-taps.status
$(CI_LOGS)/ci-model.status:      $(CI_LOGS)/ci-pll-views.status
$(CI_LOGS)/ci-reset-x.status:    $(CI_LOGS)/ci-model.status
$(CI_AFTER_FLOW:%=$(CI_LOGS)/%.status): $(CI_LOGS)/ci-place.status $(CI_LOGS)/ci-signoff.status \
                                        $(CI_LOGS)/ci-reset-x.status

# One step with its log and its status. A check of the placed database is
# counted as failed without running when the flow failed, so that none of
# them reads an older database.
$(CI_LOGS)/%.status:
	@if [ -n "$(filter $*,$(CI_AFTER_FLOW))" ] && ! grep -q '^passed ' $(CI_LOGS)/ci-place.status; then \
	  echo "not-run 0" > $@; \
	  echo "ci: $* FAILED, not run because the flow failed"; \
	  exit 0; \
	fi; \
	echo "ci: $* started"; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* \
	     $(if $(filter $*,$(CI_AFTER_FLOW)),NUM_CORES=$(CI_CHECK_CORES) CHECK_ODB=$(CI_PLACED)) \
	     > $(CI_LOGS)/$*.log 2>&1; then \
	  status=passed; \
	else \
	  status=FAILED; \
	fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$status $$seconds" > $@; \
	echo "ci: $* $$status after $$seconds s"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(CI_SIGNOFF_CORES)

# The envelope floor's configuration on the patched copy (release 1.1)
ci-floor:
	$(MAKE) --no-print-directory env-floor-src
	signoff run $(FLOOR_SIGNOFF) --only lock,design,bench --out build/signoff-ci-floor -j $(CI_FLOOR_CORES)

# Lint and unit benches of the CORDIC, envelope unit, output unit, APB bridge
# and register file
ci-units:
	bash tests/unit/run_units.sh build/units/ci

ci-taps:
	bash scripts/check_taps.sh

ci-pll-views:
	python3 tests/check_pll_views.py

ci-model:
	python3 model/test_model.py

ci-reset-x:
	bash scripts/reset_x.sh build/xreset/ci

# The flow through global placement and the chains, then legalized. The
# resizer and the setup repair of make place are left out, and so is the
# timing-driven mode of global placement, whose repair calls took 16 of
# CI's 24 minutes. No check of the placed database depends on timing, the
# cells that the repairs add are checked in the final layout, and the flow
# stitches the chains again after the tree. The old database is removed
# first, so that a failed flow leaves none.
ci-place:
	rm -f $(CI_PLACED)
	$(ORFS) 3_3_place_gp GPL_TIMING_DRIVEN=0
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ci_legalize.tcl RUN_LOG_NAME_STEM=ci_legalize \
	  CI_PLACED_ODB=$(CURDIR)/$(CI_PLACED)

ci-scan:
	test -f $(CHECK_ODB)
	python3 scripts/scan_shift.py $(CHECK_ODB) --report $(REPORTS)/scan_chains.rpt --work build/scan_shift/ci

ci-check-flow:
	test -f $(CHECK_ODB)
	mkdir -p $(REPORTS)
	ERNE_ODB=$(CHECK_ODB) \
	  ERNE_LIBS="$$($(ORFS) -s print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/check_flow.tcl 2>&1 | tee $(REPORTS)/check_flow.log

ci-early:
	test -f $(CHECK_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_ODB) --out build/signoff-early -j $(NUM_CORES)

ci-floorplan:
	test -f $(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  SCAN_EXPECTED=1 PLACED_ODB=$(CURDIR)/$(CHECK_ODB)

# ------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------

clean:
	rm -rf $(WORK) build/signoff-ci build/signoff-early build/signoff-ci-floor $(FLOOR)

# ------------------------------------------------------------------------
# Pictures and excerpts
# ------------------------------------------------------------------------

OUT            ?= build/pictures
PICTURES_WORK  := build/pictures-work
SIGNOFF_OUT    ?= build/signoff/erne_pbr
GRT_LOG         = $(WORK)/logs/asap7/erne_pbr/$(FLOW_VARIANT)/5_1_grt.log
MACRO_LEFS      = $$($(ORFS) -s print-FAKERAM_LEF | sed 's/^[A-Z_]*: //') views/pm_pll.lef
README_PICTURE := doc/images/erne_pbr_routed.png
PYTHON_EXE     ?= python3

.PHONY: pictures readme-picture

# Final layout without fill, placement by unit, congestion, clock tree and
# the worst sign-off paths of a work folder and its sign-off output
pictures:
	mkdir -p $(OUT) $(PICTURES_WORK)
	$(PYTHON_EXE) scripts/gds_picture.py $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def \
	  $(OUT)/final_layout.png --lef $(MACRO_LEFS)
	DUMP_ODB=$(RESULTS)/3_place.odb DUMP_OUT=$(PICTURES_WORK)/place.tsv \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURES_WORK)/place.tsv $(OUT)/placement_units.png
	CONGESTION_ODB=$(RESULTS)/5_1_grt.odb CONGESTION_CSV=$(PICTURES_WORK)/congestion.csv \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(PICTURES_WORK) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/congestion_dump.tcl
	$(PYTHON_EXE) scripts/congestion_picture.py $(PICTURES_WORK)/congestion.csv $(PICTURES_WORK)/place.tsv \
	  $(GRT_LOG) $(OUT)/congestion.png $(OUT)/congestion.txt
	DUMP_ODB=$(RESULTS)/4_cts.odb DUMP_OUT=$(PICTURES_WORK)/clock.tsv DUMP_CLOCK=clk \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/clock_tree_picture.py $(PICTURES_WORK)/clock.tsv $(OUT)/clock_tree.png --title "clk tree"
	$(PYTHON_EXE) scripts/timing_excerpt.py $(SIGNOFF_OUT)/timing/func/SS/sta.tsv $(OUT)/setup_slow.txt --check setup
	$(PYTHON_EXE) scripts/timing_excerpt.py $(SIGNOFF_OUT)/timing/func/FF/sta.tsv $(OUT)/hold_fast.txt --check hold
	ls -l $(OUT)

# The README's picture of the final layout
readme-picture:
	$(PYTHON_EXE) scripts/gds_picture.py $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def \
	  $(README_PICTURE) --lef $(MACRO_LEFS)
