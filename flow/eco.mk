# Release 1.1: drive saturation status as a functional ECO on release 1.0's final database

ECO_NAME := saturation
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_SIGNOFF_CONFIG := signoff/kenmare_kf-$(ECO_NAME).toml
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_TREE_SOURCES := design.json $(shell find rtl model tb tests -type f -not -name '*.pyc' | sort)
ECO_FUNCTION_CHECKS := design,bench,coverage,mutants

.PHONY: eco-tree eco-synth eco-layout eco-signoff eco-checks eco-views test-eco

# Patched tree
# The tree is a copy of the sources that the patches touch or read, patched, with a design
# description whose paths lead into it, so that sign-off runs from the project's root.
$(ECO_DIR)/tree.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(ECO_TREE_SOURCES) flow/eco.mk scripts/eco_design.py,)

$(ECO_DESIGN_JSON): $(ECO_DIR)/tree.sha256
	@echo "eco: patching a copy of the tree ($(ECO_PATCHES))"
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	@cp -r --parents $(ECO_TREE_SOURCES) $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch; done
	python3 scripts/eco_design.py --design $(ECO_TREE)/design.json --prefix $(ECO_TREE) --out $@

eco-tree: $(ECO_DESIGN_JSON)

# Synthesis of the patched RTL
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DESIGN_JSON) FORCE
	$(call content_stamp,$@,$(ECO_DESIGN_JSON) $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))') flow/synth.tcl,\
	  $(SC_LIB_SLOW) $(MACRO_LIBS_SLOW) $(SYNTH_CLOCK_PS) $(SYNTH_KEEP_MODULES) $(DONT_USE_CELLS) \
	  $(TIEHI_CELL) $(TIELO_CELL))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "eco: synthesis of the patched RTL (log in $(ECO_SYNTH_DIR)/synth.log)"
	DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) yosys -q -l $(ECO_SYNTH_DIR)/synth.log -c flow/synth.tcl
	@cat $(ECO_SYNTH_DIR)/cells.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# Function checks of the patched copy: the unit benches of the patched tree (the converter's
# saturation flag among them), then sign-off's function checks
test-eco: $(ECO_DESIGN_JSON)
	@echo "== unit benches of the patched tree"
	$(ECO_TREE)/tests/unit/run --build $(ECO_DIR)/unit
	@echo "== sign-off checks on the patched RTL: $(ECO_FUNCTION_CHECKS)"
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/eco_function

# Patch of the release database
# The release's layout folder is named here, since the views and checks of the ECO run with
# LAYOUT_DIR set to the ECO's own.
RELEASE_LAYOUT_DIR := build/layout
RELEASE_FINAL_ODB := $(RELEASE_LAYOUT_DIR)/5_final.odb
RELEASE_FINAL_NETLIST := $(RELEASE_LAYOUT_DIR)/5_final.v
RELEASE_SYNTH_NETLIST := build/synth/$(DESIGN_NAME).v
ECO_CONE_INPUTS := $(ECO_SYNTH_NETLIST) $(RELEASE_SYNTH_NETLIST) $(RELEASE_FINAL_NETLIST) scripts/eco_cones.py

$(ECO_DIR)/patch.sha256: $(ECO_CONE_INPUTS) FORCE
	$(call content_stamp,$@,$(ECO_CONE_INPUTS),$(LIBS_SLOW))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.sha256
	@echo "eco: cones of the changed registers (report in $(ECO_DIR)/patch.rpt)"
	python3 scripts/eco_cones.py --old $(RELEASE_SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  --final $(RELEASE_FINAL_NETLIST) --liberty $(LIBS_SLOW) --tcl $@.new --report $(ECO_DIR)/patch.rpt
	mv $@.new $@

# ECO layout stages: $(1) database, $(2) input files, $(3) script, $(4) extra environment
ECO_LAYOUT_ENV = $(LAYOUT_ENV) LAYOUT_DIR=$(ECO_LAYOUT_DIR) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)
define eco_stage
$(ECO_LAYOUT_DIR)/$(1).inputs: $(2) FORCE
	$$(call content_stamp,$$@,$(2) flow/$(3).tcl $$(LAYOUT_SCRIPTS),$$(LAYOUT_SETTINGS) $(4))

$(ECO_LAYOUT_DIR)/$(1).odb: $(ECO_LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	@echo "eco: $(1) (log in $(ECO_LAYOUT_DIR)/logs/$(1).log)"
	@env $$(ECO_LAYOUT_ENV) $(4) $$(OPENROAD_RUN) flow/$(3).tcl > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 || \
	  { grep -v '^\[INFO' $(ECO_LAYOUT_DIR)/logs/$(1).log | tail -n 30; exit 1; }
	@grep '^layout:' $(ECO_LAYOUT_DIR)/logs/$(1).log || true
endef

# Copy the cones, place the new cells among the locked release cells and route the touched nets
ECO_PATCH_ENV = ECO_START_ODB=$(RELEASE_FINAL_ODB) ECO_START_REPORTS=$(RELEASE_LAYOUT_DIR)/reports \
  ECO_PATCH=$(ECO_DIR)/patch.tcl $(ECO_ENV)
$(eval $(call eco_stage,6_1_patch,$(RELEASE_FINAL_ODB) $(ECO_DIR)/patch.tcl $(RELEASE_LAYOUT_DIR)/reports/scan_chains.txt flow/lib/routing.tcl flow/lib/eco_repair.tcl,eco_function,$(ECO_PATCH_ENV)))

# Repair rounds on the extraction, as the release's, each passing the database on when nothing fails
$(eval $(call eco_stage,6_2_eco,$(ECO_LAYOUT_DIR)/6_1_patch.odb $(ECO_INPUTS),eco,$(ECO_ENV) ECO_FROM=6_1_patch ECO_TO=6_2_eco ECO_REPAIR=resizer))
$(eval $(call eco_stage,6_3_eco,$(ECO_LAYOUT_DIR)/6_2_eco.odb $(ECO_INPUTS),eco,$(ECO_ENV) ECO_FROM=6_2_eco ECO_TO=6_3_eco ECO_REPAIR=extracted))
$(eval $(call eco_stage,5_final,$(ECO_LAYOUT_DIR)/6_3_eco.odb flow/lib/routing.tcl flow/lib/clocks.tcl,finish,RCX_RULES=$(RCX_RULES) FINISH_FROM=6_3_eco))

ECO_FINAL_ODB := $(ECO_LAYOUT_DIR)/5_final.odb
eco-layout: $(ECO_FINAL_ODB)

# Hand-off views, sign-off and the project's checks of the ECO
# Each runs in a make of its own with the ECO's folders, taking the ECO's final database as made.
# Make passes -o to no lower make, so the checks hand it on in MAKE_OLD. Without it, a lower make
# judges the ECO's stages with the ECO's folders as the release's and lays the patch out again.
ECO_OLD = -o $(ECO_FINAL_ODB) -o $(ECO_SYNTH_NETLIST) -o $(RELEASE_LAYOUT_DIR)/3_cts.odb \
  -o $(RELEASE_LAYOUT_DIR)/1_1_floorplan.odb
ECO_MAKE = $(MAKE) --no-print-directory $(ECO_OLD) MAKE_OLD="$(ECO_OLD)" \
  CLOCK_TREE_ODB=$(RELEASE_LAYOUT_DIR)/3_cts.odb FLOORPLAN_ODB=$(RELEASE_LAYOUT_DIR)/1_1_floorplan.odb LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
  VIEW_DIR=$(ECO_VIEW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) \
  SIGNOFF_SPEF_SLOW=$(SIGNOFF_OUT)/kenmare_kf-$(ECO_NAME)/parasitics/slow_1p08V_125C.spef \
  SIGNOFF_SPEF_FAST=$(SIGNOFF_OUT)/kenmare_kf-$(ECO_NAME)/parasitics/fast_1p32V_m40C.spef \
  REGISTER_FILE_REPORT=$(ECO_DIR)/checks/register_file.rst CHECK_DIR=$(ECO_DIR)/checks

eco-checks:
	@status=0; \
	$(ECO_MAKE) signoff-checks || status=1; \
	$(ECO_MAKE) cell-classes || status=1; \
	exit $$status

eco-views: $(ECO_FINAL_ODB)
	$(ECO_MAKE) views

eco-signoff: $(ECO_FINAL_ODB) $(ECO_SYNTH_NETLIST)
	@status=0; \
	echo "== ECO hand-off views (log in $(ECO_LAYOUT_DIR)/logs/views.log)"; \
	$(ECO_MAKE) views > $(ECO_LAYOUT_DIR)/logs/views.log 2>&1 & views=$$!; \
	echo "== ECO sign-off"; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/kenmare_kf-$(ECO_NAME) $(SIGNOFF_FLAGS) || status=1; \
	$(ECO_MAKE) signoff-checks || status=1; \
	wait $$views || { echo "views: failed (see $(ECO_LAYOUT_DIR)/logs/views.log)"; status=1; }; \
	$(ECO_MAKE) check-views || status=1; \
	$(ECO_MAKE) cell-classes || status=1; \
	mkdir -p $(ECO_DIR)/checks; \
	cut -d' ' -f1 $(ECO_LAYOUT_DIR)/reports/eco_cells.txt > $(ECO_DIR)/checks/highlight.txt; \
	$(ECO_MAKE) layout-picture LAYOUT_TITLE="$(DESIGN_NAME) release 1.1 (ECO cells highlighted)" \
	  LAYOUT_HIGHLIGHT=$(ECO_DIR)/checks/highlight.txt || status=1; \
	exit $$status
