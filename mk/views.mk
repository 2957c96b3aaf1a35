# ----------------------------------------------------------------------
# views.mk   Hand-off views of both levels
# ----------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

# The SDC sessions only read the level's build folder, so they take no
# stage lock and both modes can run side by side
SDC_OPENROAD     := $(PIN_CPUS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
SDC_VIEW_SCRIPTS := scripts/resolve_sdc.tcl scripts/check_sdc_view.tcl flow/stage.tcl flow/paths.tcl

# The top's fe and clk_fe scan port delays carry the partition's clk_fe
# latency of one corner as a number, so the top has an SDC view for each
# mode and corner. The partition's follow its own tree at every corner.
SDC_CORNERS_shp_sensor :=
SDC_CORNERS_turbot_shp := $(VIEW_CORNERS)

sdc_names = $(foreach mode,$(VIEW_MODES),$(if $(SDC_CORNERS_$(1)), \
                $(foreach corner,$(SDC_CORNERS_$(1)),$(1)_$(mode)_$(corner).sdc),$(1)_$(mode).sdc))

# Every file that the hand-off holds, by level
view_files = $(foreach name,$(1).gds $(1).lef $(1).v \
                 $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                 $(call sdc_names,$(1)),$(VIEWS)/$(1)/$(name))

.PHONY: views views-shp_sensor views-turbot_shp

# ----------------------------------------------------------------------
# Layout, netlist, constraints and parasitics of a level
# ----------------------------------------------------------------------

# Each level's extraction has a folder of its own, since the sign-off
# command empties its output folder first
define level_views
$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) &: $(BUILD)/$(1)/final.odb
	$(PIN_CPUS) signoff run signoff/$(1).toml --only parasitics --out $(BUILD)/signoff/$(1).handoff
	mkdir -p $(VIEWS)/$(1)
	for corner in $(VIEW_CORNERS); do \
	    cp $(BUILD)/signoff/$(1).handoff/parasitics/$$$${corner}_*.spef $(VIEWS)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done
endef

$(eval $(call level_views,shp_sensor))
$(eval $(call level_views,turbot_shp))

# Constraints of a mode with the sign-off command's port references
# resolved on the final layout at the corner, then read back in a fresh
# session and held to the committed file's worst slack and to its slack
# at every port. Arguments: level, mode, corner, view name, stem.
define sdc_view
$(VIEWS)/$(1)/$(4): sdc/$(1)_$(2).sdc $(BUILD)/$(1)/final.odb $(VIEWS)/$(1)/$(1)_$(3).spef $(SDC_VIEW_SCRIPTS)
	mkdir -p $$(@D)
	$$($(1)_RUN) MODE=$(2) CORNER=$(3) SPEF_FILE=$(VIEWS)/$(1)/$(1)_$(3).spef VIEW_FILE=$$@.new \
	    SLACK_FILE=$(BUILD)/$(1)/sdc_view_$(5).slack \
	    $(SDC_OPENROAD) -log $(BUILD)/$(1)/resolve_sdc_$(5).log scripts/resolve_sdc.tcl
	$$($(1)_RUN) MODE=$(2) CORNER=$(3) SPEF_FILE=$(VIEWS)/$(1)/$(1)_$(3).spef VIEW_FILE=$$@.new \
	    SLACK_FILE=$(BUILD)/$(1)/sdc_view_$(5).slack \
	    $(SDC_OPENROAD) -log $(BUILD)/$(1)/check_sdc_$(5).log scripts/check_sdc_view.tcl
	mv $$@.new $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,shp_sensor,$(mode),slow,shp_sensor_$(mode).sdc,$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
    $(eval $(call sdc_view,turbot_shp,$(mode),$(corner),turbot_shp_$(mode)_$(corner).sdc,$(mode)_$(corner)))))

# The top's constraints read the partition's clk_fe latency from its
# timing view of the corner
$(foreach file,$(call sdc_names,turbot_shp),$(VIEWS)/turbot_shp/$(file)): $(SENSOR_VIEWS)

# ----------------------------------------------------------------------
# Abstracts and timing views
# ----------------------------------------------------------------------

# The partition's are the ones that the top is built on, and must come
# from its final database
$(foreach name,shp_sensor.lef $(foreach corner,$(VIEW_CORNERS),shp_sensor_$(corner).lib),$(VIEWS)/shp_sensor/$(name)): $(VIEWS)/shp_sensor/%: $(BUILD)/shp_sensor/%
	@[ $(ABSTRACT_STAGE) = final ] || { echo "views: the partition's views are from $(ABSTRACT_STAGE), not final"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

# The top's in the same way, one corner a session on its own extraction
$(eval $(call stamp,turbot_shp,abstract,flow/abstract.tcl flow/clock_port_slew.tcl flow/view_constraints.tcl $(COMMON_TCL) $(turbot_shp_CONFIG) flow/shp_sensor/config.tcl $(turbot_shp_SDC)))

TOP_VIEWS := $(VIEWS)/turbot_shp/turbot_shp.lef \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/turbot_shp/turbot_shp_$(corner).lib)

$(TOP_VIEWS) &: $(BUILD)/turbot_shp/final.odb $(BUILD)/turbot_shp/abstract.inputs $(SENSOR_VIEWS) \
                $(VIEWS)/turbot_shp/turbot_shp_slow.spef
	for corner in $(VIEW_CORNERS); do \
	    $(turbot_shp_RUN) CORNER=$$corner STAGE=final SPEF_DIR=$(BUILD)/signoff/turbot_shp.handoff/parasitics \
	        VIEW_DIR=$(VIEWS)/turbot_shp $(OPENROAD) -log $(BUILD)/turbot_shp/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

views-shp_sensor: $(call view_files,shp_sensor)
views-turbot_shp: $(call view_files,turbot_shp)

ALL_VIEWS := $(call view_files,shp_sensor) $(call view_files,turbot_shp)

views: views-shp_sensor views-turbot_shp
	@status=0; \
	for file in $(ALL_VIEWS); do \
	    [ -s $$file ] || { echo "views: $$file is missing or empty"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "views: $(words $(ALL_VIEWS)) files in $(VIEWS)"; \
	exit $$status
