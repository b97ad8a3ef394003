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

.PHONY: FORCE synth test signoff signoff-checks model views \
  test-model test-schedule test-unit test-formal test-function test-flow test-early check-floorplan check-sram-inputs \
  check-scan-shift check-reset check-copies register-file-report check-sram-clock check-views cell-classes repair-nets layout-picture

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
LAYOUT_TITLE ?= $(DESIGN_NAME) release 2.0
LAYOUT_HIGHLIGHT ?=
layout-picture: $(FINAL_ODB)
	@echo "== layout picture"
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	env TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" python3 scripts/layout_picture.py \
	  --def $(LAYOUT_DIR)/5_final.def --out $(LAYOUT_PICTURE) --title "$(LAYOUT_TITLE)" \
	  $(if $(LAYOUT_HIGHLIGHT),--highlight $(LAYOUT_HIGHLIGHT))

# Tests
test: test-model test-schedule test-unit test-formal check-reset test-function test-flow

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

test-function:
	@echo "== sign-off checks on the RTL: $(FUNCTION_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/function

test-flow: place-check check-copies check-sram-inputs check-floorplan check-scan-shift test-early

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
# stage stamps.
signoff: $(SYNTH_NETLIST) $(FINAL_ODB)
	@status=0; \
	mkdir -p $(LAYOUT_LOGS); \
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
	$(MAKE) --no-print-directory $(MAKE_OLD) check-sram-clock SRAM_CLOCK_ODB=$(CLOCK_TREE_ODB) || status=1; \
	$(MAKE) --no-print-directory $(MAKE_OLD) check-sram-clock SRAM_CLOCK_ODB=$(FINAL_ODB) \
	  SPEF_SLOW=$(SIGNOFF_SPEF_SLOW) SPEF_FAST=$(SIGNOFF_SPEF_FAST) || status=1; \
	$(MAKE) --no-print-directory $(MAKE_OLD) register-file-report REGISTER_FILE_ODB=$(FINAL_ODB) \
	  REGISTER_FILE_SPEF=$(SIGNOFF_SPEF_SLOW) || status=1; \
	$(MAKE) --no-print-directory $(MAKE_OLD) register-file-report REGISTER_FILE_ODB=$(FINAL_ODB) \
	  REGISTER_FILE_SPEF=$(SIGNOFF_SPEF_SLOW) REGISTER_FILE_SDC=$(FLOW_SDC_120) \
	  REGISTER_FILE_REPORT=$(REGISTER_FILE_REPORT_120) || status=1; \
	exit $$status
