# kenmare_kf build

include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

SIGNOFF_CONFIG := signoff/kenmare_kf_130.toml
SIGNOFF_CONFIG_120 := signoff/kenmare_kf.toml
SIGNOFF_OUT := build/signoff
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export DESIGN_NAME DESIGN_JSON SYNTH_DIR SC_LIB_SLOW MACRO_LIBS_SLOW SYNTH_CLOCK_PS SYNTH_KEEP_MODULES \
  DONT_USE_CELLS TIEHI_CELL TIELO_CELL

.PHONY: FORCE synth test signoff signoff-checks model views spare-list \
  test-model test-schedule test-unit test-formal test-function test-flow test-early check-floorplan check-sram-inputs \
  check-scan-shift check-reset check-copies register-file-report check-sram-clock check-views cell-classes repair-nets layout-picture \
  check-spares power-estimate

# Content stamps
# A stamp holds the sha256 of a stage's input files and settings and is rewritten only when that sum
# changes, so make rebuilds a stage when its inputs differ in content, never for a newer date alone.
# Call as $(call content_stamp,STAMP,FILES,SETTINGS) in the recipe of a FORCE target.
# Only the files' contents count, not their paths, so a build folder can be moved whole.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(strip $(3))'; sha256sum $(2) | cut -d' ' -f1; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl,\
	  $(SC_LIB_SLOW) $(MACRO_LIBS_SLOW) $(SYNTH_CLOCK_PS) $(SYNTH_KEEP_MODULES) $(DONT_USE_CELLS) \
	  $(TIEHI_CELL) $(TIELO_CELL))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(DESIGN_NAME) (log in $(SYNTH_DIR)/synth.log)"
	yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	@cat $(SYNTH_DIR)/cells.txt

# Layout stages
include flow/layout.mk

FLOORPLAN_ODB := $(LAYOUT_DIR)/1_1_floorplan.odb
PLACE_ODB := $(LAYOUT_DIR)/2_2_stitched.odb
FINAL_ODB := $(LAYOUT_DIR)/5_final.odb
FINAL_NETLIST := $(LAYOUT_DIR)/5_final.v
CHECK_DIR ?= build/checks
CHECK_ENV = $(LAYOUT_ENV) LAYOUT_DIR=$(CHECK_DIR)/floorplan FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) TOP_SUPPLY_LAYER=$(TOP_SUPPLY_LAYER)

# Project checks
check-copies: $(SYNTH_NETLIST)
	@echo "== register copies in the synthesized netlist"
	python3 scripts/check_copies.py $(SYNTH_NETLIST)

check-sram-inputs: $(SYNTH_NETLIST)
	@echo "== SRAM input registers in the synthesized netlist"
	NETLIST=$(SYNTH_NETLIST) LIBERTY="$(LIBS_SLOW)" sta -no_init -no_splash -exit scripts/check_sram_inputs.tcl

check-floorplan: $(PLACE_ODB) $(FLOORPLAN_ODB)
	@echo "== floorplan and scan targets on the placed database"
	env $(CHECK_ENV) ODB=$(PLACE_ODB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

cell-classes: $(SYNTH_NETLIST) $(FINAL_ODB)
	@echo "== placed cells by class against the synthesized netlist"
	ODB=$(FINAL_ODB) SYNTH_CELLS=$(SYNTH_DIR)/cells.txt openroad -no_init -no_splash -exit scripts/cell_classes.tcl

repair-nets: $(FINAL_ODB)
	@echo "== repair buffers by the net they distribute"
	ODB=$(FINAL_ODB) openroad -no_init -no_splash -exit -threads 2 scripts/repair_nets.tcl

check-scan-shift: $(PLACE_ODB)
	@echo "== scan shift through every chain"
	python3 scripts/scan_shift.py $(PLACE_ODB) --chains $(LAYOUT_DIR)/reports/scan_chains.txt

# Spare cells for a metal-only ECO, on the final database unless SPARES_ODB names another: at
# least SPARE_MIN_CELLS cells in SPARE_MIN_GROUPS groups of SPARE_GROUP_CELLS or more, and every
# register within SPARE_LIMIT um (straight line) of a group's centre
SPARES_ODB ?= $(FINAL_ODB)
SPARE_MIN_CELLS ?= 320
SPARE_MIN_GROUPS ?= 40
SPARE_GROUP_CELLS ?= 8
SPARE_LIMIT ?= 150
check-spares: $(SPARES_ODB)
	@echo "== spare cells in $(SPARES_ODB)"
	env ODB=$(SPARES_ODB) SPARE_MIN_CELLS=$(SPARE_MIN_CELLS) SPARE_MIN_GROUPS=$(SPARE_MIN_GROUPS) \
	  SPARE_GROUP_CELLS=$(SPARE_GROUP_CELLS) SPARE_LIMIT=$(SPARE_LIMIT) \
	  openroad -no_init -no_splash -exit scripts/check_spares.tcl

# The spare cells of the final database for the integration notes, one row a cell (generated;
# committed as runs/spares_2_3.tsv for the head; runs/spares_2_2.tsv and runs/spares_2_1.tsv are
# those of releases 2.2 and 2.1)
SPARE_LIST ?= runs/spares_2_3.tsv
spare-list: $(SPARES_ODB)
	env ODB=$(SPARES_ODB) SPARE_LIST=$(SPARE_LIST) SPARE_MIN_CELLS=$(SPARE_MIN_CELLS) \
	  SPARE_MIN_GROUPS=$(SPARE_MIN_GROUPS) SPARE_GROUP_CELLS=$(SPARE_GROUP_CELLS) SPARE_LIMIT=$(SPARE_LIMIT) \
	  openroad -no_init -no_splash -exit scripts/check_spares.tcl

check-reset:
	@echo "== four-state reset simulation of the RTL"
	python3 scripts/reset_four_state.py --design $(DESIGN_JSON)

REGISTER_FILE_ODB ?= $(LAYOUT_DIR)/2_place.odb
REGISTER_FILE_SPEF ?=
REGISTER_FILE_REPORT ?= $(CHECK_DIR)/register_file/register_file.rst
REGISTER_FILE_REPORT_120 ?= $(CHECK_DIR)/register_file/register_file_120.rst
REGISTER_FILE_SDC ?= $(FLOW_SDC)
register-file-report: $(REGISTER_FILE_ODB)
	@echo "== register file report ($(REGISTER_FILE_SDC))"
	env ODB=$(REGISTER_FILE_ODB) LIBS_SLOW="$(LIBS_SLOW)" FLOW_SDC=$(REGISTER_FILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_NETLIST=$(SYNTH_NETLIST) SPEF=$(REGISTER_FILE_SPEF) REPORT=$(REGISTER_FILE_REPORT) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/register_file_report.tcl

SRAM_CLOCK_ODB ?= $(LAYOUT_DIR)/3_cts.odb
SPEF_SLOW ?=
SPEF_FAST ?=
check-sram-clock: $(SRAM_CLOCK_ODB)
	@echo "== SRAM clock lead and clock balance"
	env ODB=$(SRAM_CLOCK_ODB) LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" FLOW_SDC=$(FLOW_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_CLOCK_LEAD="$(SRAM_CLOCK_LEAD)" SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/sram_clock_check.tcl

# Compare each Liberty model in its one-instance top with the flat timing of its corner. The models
# of run P8 came within 4 ps at every corner, and a model written with the fast corner's parasitics
# was up to 800 ps off.
VIEW_CHECK_TOLERANCE_PS := 20
check-views:
	@echo "== hand-off timing models against flat timing"
	env LIBS_SLOW="$(LIBS_SLOW)" LIBS_TYP="$(LIBS_TYP)" LIBS_FAST="$(LIBS_FAST)" python3 scripts/check_views.py \
	  --views $(VIEW_DIR) --design $(DESIGN_NAME) --func-sdc $(FUNC_SDC_120) --corners "$(VIEW_CORNERS)" \
	  --tolerance-ps $(VIEW_CHECK_TOLERANCE_PS) --work $(CHECK_DIR)/views

# Layout picture by unit, with the cells named in LAYOUT_HIGHLIGHT drawn on top
LAYOUT_PICTURE ?= $(CHECK_DIR)/layout.png
LAYOUT_TITLE ?= $(DESIGN_NAME) release 2.3
LAYOUT_HIGHLIGHT ?=
# The spare cells are marked by their name's prefix
LAYOUT_HIGHLIGHT_PREFIX ?= spare_
LAYOUT_HIGHLIGHT_LABEL ?= spare cells
layout-picture: $(FINAL_ODB)
	@echo "== layout picture"
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	env TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" python3 scripts/layout_picture.py \
	  --def $(LAYOUT_DIR)/5_final.def --out $(LAYOUT_PICTURE) --title "$(LAYOUT_TITLE)" \
	  $(if $(LAYOUT_HIGHLIGHT),--highlight $(LAYOUT_HIGHLIGHT)) \
	  $(if $(LAYOUT_HIGHLIGHT_PREFIX),--highlight-prefix $(LAYOUT_HIGHLIGHT_PREFIX) --highlight-label "$(LAYOUT_HIGHLIGHT_LABEL)")

# Workload power estimate of an unfinished database, from the RTL's activity over the workload
# run's power window, at the typical corner of the grade POWER_GRADE (120 or 130 MHz)
POWER_ODB ?= $(LAYOUT_DIR)/4_1_global_route.odb
POWER_GRADE ?= 120
# Checkout whose RTL and bench give the activity
POWER_SOURCE ?= .
# auto estimates on the global route where the database has one, else on the placement; or
# placement, global_routing or a SPEF file
POWER_PARASITICS ?= auto
POWER_OUT ?= build/power
# Least share of register outputs, in percent, that must take their activity from the simulation
POWER_MIN_REGISTER_SHARE ?= 90
# Cap on the propagated activity of a cell output, in transitions per cycle of the fastest clock
# (0 for none)
POWER_ACTIVITY_CAP ?= 1
# An activity table of an earlier run, in place of a new simulation (empty for none)
POWER_ACTIVITY ?=
POWER_PERIOD_NS = $(if $(filter 130,$(POWER_GRADE)),7.692,8.333)
POWER_SDC = $(if $(filter 130,$(POWER_GRADE)),$(FUNC_SDC),$(FUNC_SDC_120))
POWER_DIR = $(POWER_OUT)/$(POWER_GRADE)/$(basename $(notdir $(POWER_ODB)))
POWER_ACTIVITY_DIR = $(POWER_OUT)/activity_$(POWER_GRADE)
power-estimate:
	@case "$(POWER_GRADE)" in 120|130) ;; *) echo "power_estimate: FAIL POWER_GRADE is $(POWER_GRADE), not 120 or 130"; exit 1;; esac
	@test -f $(POWER_ODB) || { echo "power_estimate: FAIL no database $(POWER_ODB)"; exit 1; }
	$(if $(POWER_ACTIVITY),,@echo "== workload activity at $(POWER_GRADE) MHz from $(POWER_SOURCE)")
	$(if $(POWER_ACTIVITY),,python3 scripts/power_activity.py --root $(POWER_SOURCE) --period-ns $(POWER_PERIOD_NS) \
	  --work $(POWER_ACTIVITY_DIR) --threads $(THREADS))
	@echo "== power estimate of $(POWER_ODB) (log in $(POWER_DIR)/power.log)"
	@mkdir -p $(POWER_DIR)
	env POWER_DIR=$(POWER_DIR) POWER_ODB=$(POWER_ODB) POWER_ACTIVITY=$(or $(POWER_ACTIVITY),$(POWER_ACTIVITY_DIR)/activity.tsv) \
	  POWER_SDC=$(POWER_SDC) POWER_PARASITICS=$(POWER_PARASITICS) POWER_MIN_REGISTER_SHARE=$(POWER_MIN_REGISTER_SHARE) \
	  POWER_ACTIVITY_CAP=$(POWER_ACTIVITY_CAP) LIBS_TYP="$(LIBS_TYP)" PLATFORM_DIR=$(PLATFORM_DIR) EXTRACTED_LAYER_CAPACITANCE="$(EXTRACTED_LAYER_CAPACITANCE)" \
	  SLOW_WIRE_CAP_SCALE=$(SLOW_WIRE_CAP_SCALE) SLOW_CAPACITANCE_SCALE=$(SLOW_CAPACITANCE_SCALE) \
	  TIEHI_CELL="$(TIEHI_CELL)" TIELO_CELL="$(TIELO_CELL)" \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/power_estimate.tcl > $(POWER_DIR)/power.log 2>&1 || \
	  { grep -v '^\[INFO' $(POWER_DIR)/power.log | tail -n 20; exit 1; }
	@grep -E '^power_estimate:|^(vcd|input|unannotated) ' $(POWER_DIR)/power.log
	@echo "== power by unit and class (in $(POWER_DIR)/by_unit.txt)"
	python3 scripts/power_by_unit.py $(POWER_DIR)/instances.tsv $(POWER_DIR)/netlist.v --lef $(SC_LEF) \
	  $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) --rtl $(POWER_SOURCE)/rtl > $(POWER_DIR)/by_unit.txt
	@sed -n '1,/^$$/p' $(POWER_DIR)/by_unit.txt

# Tests
test: test-model test-schedule test-unit test-control test-formal test-equivalence check-reset test-function test-flow

test-model:
	@echo "== model tests"
	python3 model/kf_update.py
	python3 model/test_fp32.py
	python3 model/test_reference.py

test-formal:
	@echo "== equivalence proofs of the surviving mutants"
	tests/formal/run
	@echo "== drive converter against release 1.1's"
	tests/formal/converter

test-schedule:
	@echo "== schedule checks"
	python3 model/schedule.py --check
	python3 model/check_cycles.py

test-unit:
	@echo "== unit benches"
	tests/unit/run

# AXI4-Lite handshakes across a clk reset and CONTROL.run cleared and set within a slot, on the
# working tree's RTL. CONTROL_RTL names another RTL folder.
CONTROL_RTL ?= rtl
CONTROL_DIR ?= build/control
.PHONY: test-control
test-control:
	@echo "== control bench"
	tests/control/run --rtl $(CONTROL_RTL) --build $(CONTROL_DIR) --threads $(THREADS)

# Working tree's RTL against release 2.0's under the locked bench, compared at the ports in every
# clk and aclk cycle. Release 2.0 is commit 8c78ad2 (tag v2.0), named by its hash so that a clone
# without tags can run it.
EQUIVALENCE_RELEASE ?= 8c78ad2
EQUIVALENCE_DIR ?= build/equivalence
.PHONY: test-equivalence
test-equivalence:
	@echo "== equivalence with release 2.0 under the locked bench"
	tests/equivalence/run --release $(EQUIVALENCE_RELEASE) --build $(EQUIVALENCE_DIR) --threads $(THREADS)

test-function:
	@echo "== sign-off checks on the RTL: $(FUNCTION_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/function

test-flow: place-check check-copies check-sram-inputs check-floorplan check-scan-shift test-early
	$(MAKE) --no-print-directory check-spares SPARES_ODB=$(PLACE_ODB)

test-early: $(PLACE_ODB)
	@echo "== early sign-off on the placed database at 130 MHz"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) -j $(THREADS) --out $(SIGNOFF_OUT)/early
	@echo "== early sign-off on the placed database at 120 MHz"
	signoff run $(SIGNOFF_CONFIG_120) --early $(PLACE_ODB) -j $(THREADS) --out $(SIGNOFF_OUT)/early_120

# Hand-off views
views: $(VIEW_FILES)
	@test -n "$(VIEW_FILES)" || { echo "views: flow/layout.mk names no view files"; exit 1; }
	@ls -l $(VIEW_FILES)

# Model outputs
# Regenerate what the reference model writes into the repository: vectors and the schedule ROM.
model:
	python3 model/vectors.py --unit
	python3 model/vectors.py
	python3 model/schedule.py --write
	python3 model/schedule.py --check
	python3 model/check_cycles.py

# Sign-off
# The sign-off extracts its own parasitics; the SRAM clock check and the register file report read
# those of the 130 MHz run.
SIGNOFF_SPEF_SLOW ?= $(SIGNOFF_OUT)/kenmare_kf_130/parasitics/slow_1p08V_125C.spef
SIGNOFF_SPEF_FAST ?= $(SIGNOFF_OUT)/kenmare_kf_130/parasitics/fast_1p32V_m40C.spef

# Flags of the sign-off runs: --record writes the run's figures to runs/signoff.csv, --release
# judges the release bars
SIGNOFF_FLAGS ?=

# Sign off one final database at both grades, side by side, then run every project check, and fail
# at the end if any of them failed. The views are written meanwhile, since none reads the other.
# The background makes take the final database as made (-o), so that only one make checks the
# stage stamps. A view that is not newer than the final database is removed first, since -o also
# keeps such a view from being written again after a restart that changed the database.
signoff: $(SYNTH_NETLIST) $(FINAL_ODB)
	@status=0; \
	mkdir -p $(LAYOUT_LOGS); \
	if [ -d $(VIEW_DIR) ]; then find $(VIEW_DIR) -maxdepth 1 -type f ! -newer $(FINAL_ODB) -print -delete; fi; \
	echo "== hand-off views (log in $(LAYOUT_LOGS)/views.log)"; \
	$(MAKE) --no-print-directory -o $(FINAL_ODB) views > $(LAYOUT_LOGS)/views.log 2>&1 & views=$$!; \
	echo "== sign-off at 120 MHz (log in $(LAYOUT_LOGS)/signoff_120.log)"; \
	signoff run $(SIGNOFF_CONFIG_120) -j $(THREADS) --out $(SIGNOFF_OUT)/kenmare_kf $(SIGNOFF_FLAGS) \
	  > $(LAYOUT_LOGS)/signoff_120.log 2>&1 & grade_120=$$!; \
	echo "== sign-off at 130 MHz"; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/kenmare_kf_130 $(SIGNOFF_FLAGS) || status=1; \
	wait $$grade_120 || status=1; \
	cat $(LAYOUT_LOGS)/signoff_120.log; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	wait $$views || { echo "views: failed (see $(LAYOUT_LOGS)/views.log)"; status=1; }; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory cell-classes || status=1; \
	$(MAKE) --no-print-directory -o $(FINAL_ODB) layout-picture || status=1; \
	exit $$status

# The project's own checks on the final database. Run after the sign-off run, whose parasitics the
# SRAM clock check and the register file report read. An ECO keeps the clock tree of the release
# that it starts from.
CLOCK_TREE_ODB ?= $(LAYOUT_DIR)/3_cts.odb
# Options that make passes no lower make itself: an ECO's checks name its databases as made (-o)
MAKE_OLD ?=
signoff-checks: $(SYNTH_NETLIST) $(FINAL_ODB)
	@status=0; \
	echo "== SRAM input registers in the final netlist"; \
	NETLIST=$(FINAL_NETLIST) LIBERTY="$(LIBS_SLOW)" sta -no_init -no_splash -exit scripts/check_sram_inputs.tcl || status=1; \
	echo "== register copies in the final netlist"; \
	python3 scripts/check_copies.py $(FINAL_NETLIST) || status=1; \
	echo "== floorplan and scan targets on the final database"; \
	env $(CHECK_ENV) ODB=$(FINAL_ODB) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory $(MAKE_OLD) check-reset || status=1; \
	echo "== scan shift through every chain of the final database"; \
	python3 scripts/scan_shift.py $(FINAL_ODB) --chains $(LAYOUT_DIR)/reports/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory $(MAKE_OLD) check-spares SPARES_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory $(MAKE_OLD) check-sram-clock SRAM_CLOCK_ODB=$(CLOCK_TREE_ODB) || status=1; \
	$(MAKE) --no-print-directory $(MAKE_OLD) check-sram-clock SRAM_CLOCK_ODB=$(FINAL_ODB) \
	  SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) SPEF_FAST=$(SIGNOFF_SPEF_FAST) || status=1; \
	$(MAKE) --no-print-directory $(MAKE_OLD) register-file-report REGISTER_FILE_ODB=$(FINAL_ODB) \
	  REGISTER_FILE_SPEF=$(SIGNOFF_SPEF_SLOW) || status=1; \
	$(MAKE) --no-print-directory $(MAKE_OLD) register-file-report REGISTER_FILE_ODB=$(FINAL_ODB) \
	  REGISTER_FILE_SPEF=$(SIGNOFF_SPEF_SLOW) REGISTER_FILE_SDC=$(FLOW_SDC_120) \
	  REGISTER_FILE_REPORT=$(REGISTER_FILE_REPORT_120) || status=1; \
	exit $$status
