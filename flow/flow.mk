# ----------------------------------------------------------------------
# flow.mk   Physical flow stages for both levels
# ----------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
FLOW_CPUS  ?= 0-3
FLOW_THREADS ?= 4
# Three data-path rounds on the routed database of each level, each on
# the sign-off command's extraction of the one before, each starting with
# the design step, since a round's incremental route can take a net over
# its limit. The first also swaps the root delay cells toward the
# insertion target. The last repairs hold to 0.08 ns, which covers the
# hold paths that the incremental route moves and the 4 to 6 ps by which
# flat timing reads hold worse than a block alone. In the partition each
# round also resizes clk_fe's late-path and early-leaf buffers toward
# 0.46 ns of skew.
# The partition then takes one stage of last repairs on the extraction of
# the third round (flow/eco_last.tcl): a clock branch driven from far off
# while an earlier buffer of its path stands beside it is moved to that
# buffer, far flip-flops of a leaf buffer get a buffer of their own, and
# a weak driver of a long net gets a buffer beside it.
ROUTED_shp_sensor ?= 5_5_last
# A round repairs setup only to zero slack, and its incremental route can
# move a path past it, so the top takes a fourth round and then an
# upsizing stage on the fourth round's extraction (flow/eco_size.tcl).
ROUTED_turbot_shp ?= 5_6_size
# The top's tree builder spreads a gate's tree over the box of all its
# sinks and can hang a far flip-flop on a leaf at the other end of it.
# After the top's tree, a buffer fed from over 200 um away while an
# earlier cell of its branch stands nearer is fed from that cell and
# delayed back to its branch (flow/clock_detour.tcl).
turbot_shp_CTS_DETOURS := flow/clock_detour.tcl
ECO_FINAL_HOLD    := 0.08
shp_sensor_SKEW := ECO_SKEW="clk_fe 0.46"
shp_sensor_ECO2 := ECO_STEPS="design setup" ECO_ROOT_TRIM=clk_fe $(shp_sensor_SKEW)
turbot_shp_ECO2 := ECO_STEPS="design setup" ECO_ROOT_TRIM=clk_core
ECO3            := ECO_STEPS="design setup hold"
ECO4            := ECO_STEPS="design setup hold" ECO_HOLD_MARGIN=$(ECO_FINAL_HOLD)
shp_sensor_ECO3 := $(ECO3) $(shp_sensor_SKEW)
turbot_shp_ECO3 := $(ECO3)
# The partition's third round repairs no setup. Its setup repair found
# one endpoint in both builds where it ran, the release decision into
# u_sort_p.u_ram.write_en, left it unchanged (RSZ-0075 on every driver)
# and on the RTL of bf39cc5 stopped with RSZ-0074 on a net whose
# incremental global route reached one of its two pins. Setup is left
# to the last-repair stage.
shp_sensor_ECO4 := ECO_STEPS="design hold" ECO_HOLD_MARGIN=$(ECO_FINAL_HOLD) $(shp_sensor_SKEW)
turbot_shp_ECO4 := $(ECO4)
PYTHON_EXE ?= python3
export FLOW_HOME PDK_ROOT FLOW_THREADS

# A stage holds its level's lock while it runs, so that a second make
# started on the same build folder fails at once instead of racing it
PIN_CPUS   := taskset -c $(FLOW_CPUS)
OPENROAD   := flow/locked.sh $(PIN_CPUS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
ORPYTHON   := flow/locked.sh $(PIN_CPUS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -python -exit
YOSYS      := $(PIN_CPUS) yosys
KLAYOUT    := $(PIN_CPUS) klayout
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

# RTL files of a level, as its design description lists them
rtl_files   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

.DELETE_ON_ERROR:
.PHONY: FORCE synth place floorplan early check-floorplan check-floorplan-top image

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only
# when one of them changes, so a stage reruns on content, not on dates.
# Settings given as the fourth argument are held as a line of their own.
define stamp
$(BUILD)/$(1)/$(2).inputs: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(3)$(if $(4),; echo 'settings: $(4)'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------

COMMON_TCL := flow/paths.tcl flow/stage.tcl

define level_stages
$(1)_CONFIG  := flow/$(1)/config.tcl
$(1)_RTL     := $(call rtl_files,$(1))
$(1)_SDC     := sdc/$(1)_func.sdc sdc/$(1)_shift.sdc
$(1)_RUN     := LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)

$(call stamp,$(1),synth,$$($(1)_RTL) flow/synth.tcl flow/paths.tcl $$($(1)_CONFIG) $(2))
$(call stamp,$(1),floorplan,flow/floorplan.tcl $(COMMON_TCL) $$($(1)_CONFIG) $(3))
$(call stamp,$(1),macros,flow/place_macros.py flow/odb_stage.py $$($(1)_CONFIG))
$(call stamp,$(1),tap,flow/tap_scan.tcl $(COMMON_TCL) $$($(1)_CONFIG))
$(call stamp,$(1),pins,flow/place_pins.py flow/odb_stage.py $$($(1)_CONFIG))
$(call stamp,$(1),pdn,flow/pdn.tcl flow/channel_straps.py flow/check_supply.py flow/odb_stage.py $(COMMON_TCL) $$($(1)_CONFIG))
$(call stamp,$(1),gplace,flow/global_place.tcl $(COMMON_TCL) $$($(1)_CONFIG) $$($(1)_SDC))
$(call stamp,$(1),scan,flow/stitch_scan.py flow/odb_stage.py $$($(1)_CONFIG))
$(call stamp,$(1),place,flow/place.tcl $(COMMON_TCL) $$($(1)_CONFIG) $$($(1)_SDC))
$(call stamp,$(1),cts,flow/cts.tcl flow/clock_tools.tcl flow/clock_tree.tcl $(COMMON_TCL) $$($(1)_CONFIG) $$($(1)_SDC) $$($(1)_CTS_DETOURS))
$(call stamp,$(1),groute,flow/groute.tcl flow/clock_tools.tcl flow/clock_trim.tcl $(COMMON_TCL) $$($(1)_CONFIG) $$($(1)_SDC))
$(call stamp,$(1),route,flow/route.tcl flow/clock_tools.tcl $(COMMON_TCL) $$($(1)_CONFIG) $$($(1)_SDC))
$(call stamp,$(1),final,flow/final.tcl flow/fill_rules.py $(COMMON_TCL) $$($(1)_CONFIG))
$(1)_ECO_FILES := flow/eco.tcl flow/clock_tools.tcl flow/clock_trim.tcl $(COMMON_TCL) $$($(1)_CONFIG) $(3) sdc/$(1)_func.sdc
$(call stamp,$(1),5_2_eco,$$($(1)_ECO_FILES),$$($(1)_ECO2))
$(call stamp,$(1),5_3_eco,$$($(1)_ECO_FILES),$$($(1)_ECO3))
$(call stamp,$(1),5_4_eco,$$($(1)_ECO_FILES),$$($(1)_ECO4))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	mkdir -p $$(@D)
	$$($(1)_RUN) OUT_DIR=$$(@D) RTL_FILES="$$($(1)_RTL)" TMPDIR=/tmp \
	    $(YOSYS) -q -l $$(@D)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/cell_count.py $$(@D)/synth_stat.json | tee $$(@D)/synth_cells.txt

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/floorplan.inputs
	$$($(1)_RUN) $(OPENROAD) -log $$(@D)/2_1_floorplan.log flow/floorplan.tcl

$(BUILD)/$(1)/2_2_macros.odb: $(BUILD)/$(1)/2_1_floorplan.odb $(BUILD)/$(1)/macros.inputs
	$$($(1)_RUN) IN_DB=$$< OUT_DB=$$@ $(ORPYTHON) -log $$(@D)/2_2_macros.log flow/place_macros.py

$(BUILD)/$(1)/2_3_tap.odb: $(BUILD)/$(1)/2_2_macros.odb $(BUILD)/$(1)/tap.inputs
	$$($(1)_RUN) $(OPENROAD) -log $$(@D)/2_3_tap.log flow/tap_scan.tcl

$(BUILD)/$(1)/2_4_pins.odb: $(BUILD)/$(1)/2_3_tap.odb $(BUILD)/$(1)/pins.inputs
	$$($(1)_RUN) IN_DB=$$< OUT_DB=$$@ $(ORPYTHON) -log $$(@D)/2_4_pins.log flow/place_pins.py

$(BUILD)/$(1)/2_5_pdn.odb: $(BUILD)/$(1)/2_4_pins.odb $(BUILD)/$(1)/pdn.inputs
	$$($(1)_RUN) $(OPENROAD) -log $$(@D)/2_5_pdn.log flow/pdn.tcl
	$$($(1)_RUN) IN_DB=$$@ OUT_DB=$$@ $(ORPYTHON) -log $$(@D)/2_5_channels.log flow/channel_straps.py
	$$($(1)_RUN) IN_DB=$$@ $(ORPYTHON) -log $$(@D)/2_5_supply.log flow/check_supply.py

$(BUILD)/$(1)/3_1_gplace.odb: $(BUILD)/$(1)/2_5_pdn.odb $(BUILD)/$(1)/gplace.inputs
	$$($(1)_RUN) $(OPENROAD) -log $$(@D)/3_1_gplace.log flow/global_place.tcl

$(BUILD)/$(1)/3_2_scan.odb: $(BUILD)/$(1)/3_1_gplace.odb $(BUILD)/$(1)/scan.inputs
	$$($(1)_RUN) IN_DB=$$< OUT_DB=$$@ $(ORPYTHON) -log $$(@D)/3_2_scan.log flow/stitch_scan.py

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_2_scan.odb $(BUILD)/$(1)/place.inputs
	$$($(1)_RUN) $(OPENROAD) -log $$(@D)/3_place.log flow/place.tcl

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/cts.inputs
	$$($(1)_RUN) $(OPENROAD) -log $$(@D)/4_cts.log flow/cts.tcl
	$$(if $$($(1)_CTS_DETOURS),$$($(1)_RUN) $(OPENROAD) -log $$(@D)/4_cts_detours.log $$($(1)_CTS_DETOURS))

$(BUILD)/$(1)/5_1_groute.odb: $(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/groute.inputs
	$$($(1)_RUN) $(OPENROAD) -log $$(@D)/5_1_groute.log flow/groute.tcl

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_1_groute.odb $(BUILD)/$(1)/route.inputs
	$$($(1)_RUN) $(OPENROAD) -log $$(@D)/5_route.log flow/route.tcl

# The three ECO rounds (ECO2 to ECO4 above)
$(BUILD)/$(1)/5_2_eco.odb: $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_2_eco.inputs
	$(PIN_CPUS) signoff run signoff/$(1).toml --only parasitics -D stage=5_route --out $(BUILD)/signoff/$(1).route
	$$($(1)_RUN) SPEF_DIR=$(BUILD)/signoff/$(1).route/parasitics $$($(1)_ECO2) \
	    $(OPENROAD) -log $$(@D)/5_2_eco.log flow/eco.tcl

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_2_eco.odb $(BUILD)/$(1)/5_3_eco.inputs
	$(PIN_CPUS) signoff run signoff/$(1).toml --only parasitics -D stage=5_2_eco --out $(BUILD)/signoff/$(1).eco
	$$($(1)_RUN) SPEF_DIR=$(BUILD)/signoff/$(1).eco/parasitics ECO_IN=5_2_eco ECO_OUT=5_3_eco $$($(1)_ECO3) \
	    $(OPENROAD) -log $$(@D)/5_3_eco.log flow/eco.tcl

$(BUILD)/$(1)/5_4_eco.odb: $(BUILD)/$(1)/5_3_eco.odb $(BUILD)/$(1)/5_4_eco.inputs
	$(PIN_CPUS) signoff run signoff/$(1).toml --only parasitics -D stage=5_3_eco --out $(BUILD)/signoff/$(1).eco2
	$$($(1)_RUN) SPEF_DIR=$(BUILD)/signoff/$(1).eco2/parasitics ECO_IN=5_3_eco ECO_OUT=5_4_eco $$($(1)_ECO4) \
	    $(OPENROAD) -log $$(@D)/5_4_eco.log flow/eco.tcl

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/$(ROUTED_$(1)).odb $(BUILD)/$(1)/final.inputs
	$$($(1)_RUN) ROUTED=$(ROUTED_$(1)) $(OPENROAD) -log $$(@D)/final.log flow/final.tcl

# Stream out: the DEF with the kit's cell and SRAM layouts, and the
# partition's own layout at the top. The SRAM LEF files also define their
# bit-cell kit, which no design instantiates and no GDS holds.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	    --output $$(@D)/klayout.lyt --reference-dir $$(@D) --map-files $(PLATFORM)/sg13g2.map \
	    --lef-files $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	        $(foreach name,$(SRAM_NAMES),$(SRAM_REF)/lef/$(name).lef) $(4)
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$(@D)/final.def -rd seal_file= \
	    -rd in_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_REF)/gds/$(name).gds) $(5)" \
	    -rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $$(@D)/final_gds.log 2>&1

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/2_5_pdn.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
cts-$(1): $(BUILD)/$(1)/4_cts.odb
groute-$(1): $(BUILD)/$(1)/5_1_groute.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
gds-$(1): $(BUILD)/$(1)/final.gds
eco-$(1): $(BUILD)/$(1)/5_2_eco.odb
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) gds-$(1) eco-$(1)
endef

# The top reads the partition's abstract and timing views
SENSOR_VIEWS := $(BUILD)/shp_sensor/shp_sensor.lef \
                $(foreach corner,slow typ fast,$(BUILD)/shp_sensor/shp_sensor_$(corner).lib)

# Stamps hold committed files only; built views count by date
$(eval $(call level_stages,shp_sensor,,,,))
$(eval $(call level_stages,turbot_shp,,flow/shp_sensor/config.tcl,$(BUILD)/shp_sensor/shp_sensor.lef,$(BUILD)/shp_sensor/final.gds))

$(BUILD)/turbot_shp/final.gds: $(BUILD)/shp_sensor/final.gds

# Fourth round of the top
$(eval $(call stamp,turbot_shp,5_5_eco,$(turbot_shp_ECO_FILES),$(turbot_shp_ECO4)))

$(BUILD)/turbot_shp/5_5_eco.odb: $(BUILD)/turbot_shp/5_4_eco.odb $(BUILD)/turbot_shp/5_5_eco.inputs
	$(PIN_CPUS) signoff run signoff/turbot_shp.toml --only parasitics -D stage=5_4_eco --out $(BUILD)/signoff/turbot_shp.eco3
	$(turbot_shp_RUN) SPEF_DIR=$(BUILD)/signoff/turbot_shp.eco3/parasitics ECO_IN=5_4_eco ECO_OUT=5_5_eco $(turbot_shp_ECO4) \
	    $(OPENROAD) -log $(@D)/5_5_eco.log flow/eco.tcl

# Upsizing on the top's last setup misses
SIZE_SETTINGS := SIZE_MARGIN=0.05
$(eval $(call stamp,turbot_shp,5_6_size,flow/eco_size.tcl flow/clock_tools.tcl $(COMMON_TCL) $(turbot_shp_CONFIG) flow/shp_sensor/config.tcl sdc/turbot_shp_func.sdc,$(SIZE_SETTINGS)))

$(BUILD)/turbot_shp/5_6_size.odb: $(BUILD)/turbot_shp/5_5_eco.odb $(BUILD)/turbot_shp/5_6_size.inputs
	$(PIN_CPUS) signoff run signoff/turbot_shp.toml --only parasitics -D stage=5_5_eco --out $(BUILD)/signoff/turbot_shp.eco4
	$(turbot_shp_RUN) SPEF_DIR=$(BUILD)/signoff/turbot_shp.eco4/parasitics ECO_IN=5_5_eco ECO_OUT=5_6_size $(SIZE_SETTINGS) \
	    $(OPENROAD) -log $(@D)/5_6_size.log flow/eco_size.tcl

# Last repairs of the partition
LAST_SETTINGS := LAST_CLOCK="clk_fe 0.46"
$(eval $(call stamp,shp_sensor,5_5_last,flow/eco_last.tcl flow/clock_tools.tcl flow/clock_trim.tcl $(COMMON_TCL) $(shp_sensor_CONFIG) sdc/shp_sensor_func.sdc,$(LAST_SETTINGS)))

$(BUILD)/shp_sensor/5_5_last.odb: $(BUILD)/shp_sensor/5_4_eco.odb $(BUILD)/shp_sensor/5_5_last.inputs
	$(PIN_CPUS) signoff run signoff/shp_sensor.toml --only parasitics -D stage=5_4_eco --out $(BUILD)/signoff/shp_sensor.eco3
	$(shp_sensor_RUN) SPEF_DIR=$(BUILD)/signoff/shp_sensor.eco3/parasitics ECO_IN=5_4_eco ECO_OUT=5_5_last $(LAST_SETTINGS) \
	    $(OPENROAD) -log $(@D)/5_5_last.log flow/eco_last.tcl

$(BUILD)/turbot_shp/2_1_floorplan.odb: $(SENSOR_VIEWS)

# ----------------------------------------------------------------------
# Partition abstract for the top
# ----------------------------------------------------------------------

$(eval $(call stamp,shp_sensor,abstract,flow/abstract.tcl flow/clock_port_slew.tcl flow/view_constraints.tcl $(COMMON_TCL) $(shp_sensor_CONFIG) $(shp_sensor_SDC)))

# One session for each corner: with several loaded, every view would get
# the slow corner's clock-to-output
# The views come from the routed partition; ABSTRACT_STAGE=4_cts gives
# preliminary ones from the built tree, so that the top can start early
ABSTRACT_STAGE ?= final

$(SENSOR_VIEWS) &: $(BUILD)/shp_sensor/$(ABSTRACT_STAGE).odb $(BUILD)/shp_sensor/abstract.inputs
	if [ $(ABSTRACT_STAGE) = final ]; then \
	    $(PIN_CPUS) signoff run signoff/shp_sensor.toml --only parasitics --out $(BUILD)/signoff/shp_sensor.views || exit 1; \
	fi
	for corner in slow typ fast; do \
	    $(shp_sensor_RUN) CORNER=$$corner STAGE=$(ABSTRACT_STAGE) SPEF_DIR=$(BUILD)/signoff/shp_sensor.views/parasitics \
	        $(OPENROAD) -log $(BUILD)/shp_sensor/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

abstract-shp_sensor: $(SENSOR_VIEWS)
.PHONY: abstract-shp_sensor

# ----------------------------------------------------------------------
# Pictures, checks and early sign-off
# ----------------------------------------------------------------------

doc/figures/shp_sensor_placed.png: $(BUILD)/shp_sensor/3_place.odb flow/image.tcl
	mkdir -p $(@D) && mkdir -p -m 700 $(BUILD)/gui
	LEVEL=shp_sensor BUILD_DIR=$(BUILD)/shp_sensor IN_DB=$< OUT_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/gui \
	    $(OPENROAD) -gui -log $(BUILD)/shp_sensor/image.log flow/image.tcl

# Routed pictures, from the database before metal fill
doc/figures/%_routed.png: $(BUILD)/%/final.odb flow/image_routed.tcl
	mkdir -p $(@D) && mkdir -p -m 700 $(BUILD)/gui
	LEVEL=$* BUILD_DIR=$(BUILD)/$* IN_DB=$(BUILD)/$*/$(ROUTED_$*).odb OUT_PNG=$@ WIDTH=640 \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/gui \
	    $(PIN_CPUS) openroad -no_init -no_splash -gui -exit -log $(BUILD)/$*/image_routed.log flow/image_routed.tcl

image: doc/figures/shp_sensor_placed.png doc/figures/shp_sensor_routed.png doc/figures/turbot_shp_routed.png

check-floorplan: $(BUILD)/shp_sensor/3_place.odb
	LEVEL=shp_sensor BUILD_DIR=$(BUILD)/shp_sensor IN_DB=$< \
	    $(ORPYTHON) scripts/check_floorplan.py

# The top's die against the partition row and the strip's derivation,
# then each channel between the placed partitions against the
# specification's 40 um
CHANNEL_LIMIT := 40.0

check-floorplan-top: $(BUILD)/turbot_shp/2_2_macros.odb
	LEVEL=turbot_shp BUILD_DIR=$(BUILD)/turbot_shp IN_DB=$< \
	    $(ORPYTHON) scripts/check_floorplan.py
	IN_DB=$< OUT_DEF=$(BUILD)/turbot_shp/2_2_macros.def \
	    $(PIN_CPUS) openroad -no_init -no_splash -threads 1 -exit -log $(BUILD)/turbot_shp/2_2_macros_def.log scripts/placed_def.tcl
	$(PYTHON) scripts/check_channels.py --def $(BUILD)/turbot_shp/2_2_macros.def \
	    --lef $(BUILD)/shp_sensor/shp_sensor.lef --master shp_sensor --partitions 4 --limit $(CHANNEL_LIMIT)

early: $(BUILD)/shp_sensor/3_place.odb $(BUILD)/turbot_shp/synth.v $(SENSOR_VIEWS)
	signoff run signoff/shp_sensor.toml --early $(BUILD)/shp_sensor/3_place.odb --out $(BUILD)/signoff/shp_sensor.early
	signoff run signoff/turbot_shp.toml --early $(BUILD)/turbot_shp/synth.v --out $(BUILD)/signoff/turbot_shp.early

synth: synth-shp_sensor synth-turbot_shp
floorplan: floorplan-shp_sensor
place: place-shp_sensor place-turbot_shp
