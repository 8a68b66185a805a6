# ============================================================================
# backend.mk
# Clock tree, routing, ECO and hand-off targets of mie
# ============================================================================

.PHONY: cts groute route eco final gds views pin-table

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

INPUTS_cts    := flow/cts.tcl flow/repair.tcl flow/scan_common.tcl flow/load.tcl constraints/mie_func.sdc
INPUTS_groute := flow/groute.tcl flow/repair.tcl flow/load.tcl constraints/mie_func.sdc
INPUTS_route  := flow/route.tcl flow/load.tcl
INPUTS_eco    := flow/eco.tcl flow/repair.tcl flow/load.tcl constraints/mie_func.sdc
INPUTS_final  := flow/final.tcl flow/load.tcl constraints/mie_func.sdc constraints/mie_shift.sdc
INPUTS_gds    := flow/backend.mk
INPUTS_views  := flow/views.tcl constraints/mie_views.sdc constraints/mie_func.sdc

SECTIONS_cts    := Placement and routing|Clock tree
SECTIONS_groute := Placement and routing|Clock tree|Routing
SECTIONS_route  := Routing
SECTIONS_eco    := Placement and routing|Clock tree|Routing
SECTIONS_final  := Clock tree|Routing|Final
SECTIONS_gds    := Final
SECTIONS_views  := Floorplan|Final

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

CTS_DB    := $(FLOW_DIR)/cts/mie_cts.odb
GROUTE_DB := $(FLOW_DIR)/groute/mie_groute.odb
ROUTE_DB  := $(FLOW_DIR)/route/mie_route.odb
ECO_DB    := $(FLOW_DIR)/eco/mie_eco.odb
FINAL_DB  := $(FLOW_DIR)/final/mie_final.odb
FINAL_GDS := $(FLOW_DIR)/final/mie_final.gds
VIEWS_DIR := $(FLOW_DIR)/views

$(foreach stage,cts groute route eco,$(eval $(call openroad_stage,$(stage))))

$(CTS_DB):    $(PLACE_DB)
$(GROUTE_DB): $(CTS_DB)
$(ROUTE_DB):  $(GROUTE_DB)
$(ECO_DB):    $(ROUTE_DB)

# Each further mode's constraints are written in a session of their own.
$(FINAL_DB): $(STAMPS)/final.hash $(ECO_DB)
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/final.tcl,final)
	$(call run_stage,SDC_MODE=shift $(OPENROAD) -no_init -no_splash -exit flow/final.tcl,final_shift)

cts:    $(CTS_DB)
groute: $(GROUTE_DB)
route:  $(ROUTE_DB)
eco:    $(ECO_DB)
final:  $(FINAL_DB)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Kit files named in flow/asap7.tcl, read in place
kit_files = $(shell echo 'source flow/settings.tcl; puts [concat $(1)]' | tclsh)

# The technology file's LEF paths count from the DEF's folder. Written
# elsewhere, the GDS loses its vias with a warning only.
$(FINAL_GDS): $(FINAL_DB) $(STAMPS)/gds.hash
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(call kit_files,$$layer_template) \
	    --output $(FLOW_DIR)/final/mie.lyt \
	    --lef-files $(call kit_files,$$tech_lef $$cell_lefs $$macro_lefs) \
	    --reference-dir $(FLOW_DIR)/final
	$(call run_stage,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	    -rd design_name=mie \
	    -rd in_def=$(FLOW_DIR)/final/mie_final.def \
	    -rd in_files="$(call kit_files,$$cell_gds)" \
	    -rd seal_file= \
	    -rd layer_map= \
	    -rd tech_file=$(FLOW_DIR)/final/mie.lyt \
	    -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py,gds)

gds: $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# the corners of view_corners in flow/settings.tcl
VIEW_CORNERS := slow typical fast
VIEW_FILES   := mie.gds mie.lef $(foreach corner,$(VIEW_CORNERS),mie_$(corner).lib) \
                mie.v mie.spef mie_func.sdc mie_shift.sdc

# one OpenROAD session a view, and one at a time (.NOTPARALLEL below),
# since each takes a few GB
$(VIEWS_DIR)/mie_%.lib: $(FINAL_DB) $(STAMPS)/views.hash
	$(call run_stage,VIEW=$* $(OPENROAD) -no_init -no_splash -exit flow/views.tcl,views_$*)

$(VIEWS_DIR)/mie.lef: $(FINAL_DB) $(STAMPS)/views.hash
	$(call run_stage,VIEW=abstract $(OPENROAD) -no_init -no_splash -exit flow/views.tcl,views_abstract)

# files of the final stage, under their hand-off names
$(VIEWS_DIR)/mie.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mie.v $(VIEWS_DIR)/mie.spef: $(VIEWS_DIR)/mie.%: $(FINAL_DB)
	mkdir -p $(@D)
	cp $(FLOW_DIR)/final/mie_final.$* $@

$(VIEWS_DIR)/mie_func.sdc $(VIEWS_DIR)/mie_shift.sdc: $(VIEWS_DIR)/mie_%.sdc: $(FINAL_DB)
	mkdir -p $(@D)
	cp $(FLOW_DIR)/final/mie_final_$*.sdc $@

.NOTPARALLEL: views
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# pin and supply tables of doc/integration.rst, read from the final database
pin-table: $(FINAL_DB)
	$(OPENROAD) -no_init -no_splash -exit scripts/pin_table.tcl
