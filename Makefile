THREADS ?= 6
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)

TILE := build/dfse_tile
TOP := build/dfse

RTL := $(sort $(wildcard rtl/*.sv))
SETUP := flow/common/platform.tcl flow/common/setup.tcl flow/common/checks.tcl
BACKEND := $(SETUP) flow/common/backend.tcl
TILE_SDC := constraints/dfse_tile_func.sdc
TILE_SHIFT_SDC := constraints/dfse_tile_shift.sdc
TOP_SDC := constraints/dfse_func.sdc
TOP_SHIFT_SDC := constraints/dfse_shift.sdc
TILE_VIEWS := $(TILE)/views/dfse_tile.lef $(TILE)/views/dfse_tile_ss.lib $(TILE)/views/dfse_tile_ff.lib \
	$(TILE)/views/dfse_tile_tt.lib $(TILE)/views/dfse_tile.v $(TILE)/views/dfse_tile_ss.spef \
	$(TILE)/views/dfse_tile_ff.spef $(TILE)/views/dfse_tile_tt.spef
TILE_SDC_VIEWS := $(TILE)/views/dfse_tile_func.sdc $(TILE)/views/dfse_tile_shift.sdc
TOP_VIEWS := $(TOP)/views/dfse.lef $(TOP)/views/dfse_ss.lib $(TOP)/views/dfse_ff.lib $(TOP)/views/dfse_tt.lib \
	$(TOP)/views/dfse.v $(TOP)/views/dfse_ss.spef $(TOP)/views/dfse_ff.spef $(TOP)/views/dfse_tt.spef \
	$(TOP)/views/dfse_func.sdc $(TOP)/views/dfse_shift.sdc

# Every stage keeps a hash of its inputs' content beside its product and runs again only
# when that hash changes, since a fresh checkout gives every file a new date. The floorplan
# hashes the netlist itself, so that a change of RTL that leaves a level's netlist as it was
# stops at synthesis.
# stage: level, product, input files, command, optional command whose output is hashed as well,
# optional log file
define stage
	@mkdir -p $(dir $(2))
	@hash=$$({ sha256sum $(3); $(or $(5),true); } | sha256sum | cut -c1-32); \
	if [ -f $(2) ] && [ "$$(cat $(2).hash 2>/dev/null)" = "$$hash" ]; then \
		echo "$(2) is up to date"; \
	else \
		echo "$(2) ..."; rm -f $(2).hash; \
		LEVEL=$(1) THREADS=$(THREADS) /usr/bin/time -o $(2).time -f "%e s %M kB" \
			$(4) > $(or $(6),$(basename $(2)).log) 2>&1 || { tail -n 30 $(or $(6),$(basename $(2)).log); exit 1; }; \
		echo $$hash > $(2).hash; cat $(2).time; \
	fi
endef

# Synthesis hashes only its own group of a level's settings, the stages up to global placement
# hash the groups ahead of scan, which they read, and no stage hashes the pictures.
settings = sed -n '/^\# $(1)$$/,/^$$/p' flow/$(2)/config.tcl
early_settings = sed '/^\# scan$$/,$$d' flow/$(1)/config.tcl
layout_settings = sed '/^\# pictures$$/,$$d' flow/$(1)/config.tcl
# The top's stitch and placement hash its settings ahead of the clock tree, which they do not
# read, so that a change to the clock tree or global route settings starts at the clock tree.
place_settings = sed '/^\# clock tree$$/,$$d' flow/$(1)/config.tcl
# The top's clock tree stage likewise hashes its settings ahead of the global route.
cts_settings = sed '/^\# global route$$/,$$d' flow/$(1)/config.tcl

.PHONY: all place views tile-synth tile-floorplan tile-pdn tile-gpl tile-stitch tile-place tile-cts tile-groute \
	tile-route tile-eco tile-final tile-gds tile-views tile-images top-synth top-floorplan top-pdn top-gpl top-stitch \
	top-place top-cts top-groute top-route top-eco top-fix top-trim top-final top-gds top-views top-images images clean-tile clean-top FORCE
.NOTPARALLEL:

all: place
place: tile-place top-place
images: tile-images top-images

# hand-off views of both levels: GDS, abstract, netlist, parasitics and Liberty at each corner,
# and the constraints of each mode
views: tile-gds tile-views $(TILE_SDC_VIEWS) top-gds top-views

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-gpl: $(TILE)/global_place.odb
tile-stitch: $(TILE)/stitch.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-groute: $(TILE)/global_route.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-views: $(TILE_VIEWS)
tile-images: runs/dfse_tile_place.png runs/dfse_tile_route.png

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-gpl: $(TOP)/global_place.odb
top-stitch: $(TOP)/stitch.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-fix: $(TOP)/fix.odb
top-trim: $(TOP)/trim.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-views: $(TOP_VIEWS)
top-images: runs/dfse_place.png runs/dfse_route.png

# The tile's final stage takes the ECO's database (SOURCE=eco), the top's that of its trim
# stage (SOURCE=trim).

# tile
$(TILE)/synth.v: FORCE
	$(call stage,dfse_tile,$@,$(RTL) flow/common/synth.tcl flow/common/abc.script flow/common/platform.tcl,$(YOSYS) -c flow/common/synth.tcl,$(call settings,synthesis,dfse_tile))

$(TILE)/floorplan.odb: $(TILE)/synth.v FORCE
	$(call stage,dfse_tile,$@,$< $(SETUP) $(TILE_SDC) flow/common/floorplan.tcl flow/common/pins.tcl flow/common/scan.tcl flow/common/vt.tcl flow/dfse_tile/floorplan.tcl flow/dfse_tile/pins.tcl,env SDC=$(TILE_SDC) $(OPENROAD) flow/common/floorplan.tcl,$(call early_settings,dfse_tile))

$(TILE)/pdn.odb: $(TILE)/floorplan.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(SETUP) flow/common/pdn.tcl flow/dfse_tile/pdn.tcl,$(OPENROAD) flow/common/pdn.tcl,$(call early_settings,dfse_tile))

$(TILE)/global_place.odb: $(TILE)/pdn.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(SETUP) $(TILE_SDC) flow/common/global_place.tcl,env SDC=$(TILE_SDC) $(OPENROAD) flow/common/global_place.tcl,$(call early_settings,dfse_tile))

$(TILE)/stitch.odb: $(TILE)/global_place.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) $(TILE_SDC) flow/common/chains.tcl flow/common/stitch.tcl,env SDC=$(TILE_SDC) $(OPENROAD) flow/common/stitch.tcl,$(call layout_settings,dfse_tile))

$(TILE)/place.odb: $(TILE)/stitch.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(SETUP) $(TILE_SDC) flow/common/place.tcl flow/common/vt.tcl,env SDC=$(TILE_SDC) $(OPENROAD) flow/common/place.tcl,$(call layout_settings,dfse_tile))

$(TILE)/cts.odb: $(TILE)/place.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) $(TILE_SDC) $(TILE_SHIFT_SDC) flow/common/cts.tcl flow/common/vt.tcl,env SDC=$(TILE_SDC) SHIFT_SDC=$(TILE_SHIFT_SDC) $(OPENROAD) flow/common/cts.tcl,$(call layout_settings,dfse_tile))

$(TILE)/global_route.odb: $(TILE)/cts.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) $(TILE_SDC) flow/common/global_route.tcl,env SDC=$(TILE_SDC) $(OPENROAD) flow/common/global_route.tcl,$(call layout_settings,dfse_tile))

$(TILE)/route.odb: $(TILE)/global_route.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) flow/common/route.tcl,$(OPENROAD) flow/common/route.tcl,$(call layout_settings,dfse_tile))

$(TILE)/eco.odb: $(TILE)/route.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) $(TILE_SDC) flow/common/extract.tcl flow/common/eco.tcl,env SDC=$(TILE_SDC) $(OPENROAD) flow/common/eco.tcl,$(call layout_settings,dfse_tile))

$(TILE)/final.odb: $(TILE)/eco.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) $(TILE_SDC) flow/common/chains.tcl flow/common/final.tcl,env SDC=$(TILE_SDC) SOURCE=eco $(OPENROAD) flow/common/final.tcl,$(call layout_settings,dfse_tile))

$(TILE)/final.gds: $(TILE)/final.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) flow/common/gds.tcl flow/common/gds.py,$(OPENROAD) flow/common/gds.tcl,,$(TILE)/gds.log)

$(TILE)/views/dfse_tile_ss.lib: $(TILE)/final.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) $(TILE_SDC) flow/common/views.tcl,env SDC=$(TILE_SDC) CORNER=SS $(OPENROAD) flow/common/views.tcl)

$(TILE)/views/dfse_tile_ff.lib: $(TILE)/final.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) $(TILE_SDC) flow/common/views.tcl,env SDC=$(TILE_SDC) CORNER=FF $(OPENROAD) flow/common/views.tcl)

$(TILE)/views/dfse_tile_tt.lib: $(TILE)/final.odb FORCE
	$(call stage,dfse_tile,$@,$<.hash $(BACKEND) $(TILE_SDC) flow/common/views.tcl,env SDC=$(TILE_SDC) CORNER=TT $(OPENROAD) flow/common/views.tcl)

# the SS session writes the abstract and the netlist, and each corner its own parasitics
$(TILE)/views/dfse_tile.lef $(TILE)/views/dfse_tile.v $(TILE)/views/dfse_tile_ss.spef: $(TILE)/views/dfse_tile_ss.lib
	@test -f $@

$(TILE)/views/dfse_tile_ff.spef: $(TILE)/views/dfse_tile_ff.lib
	@test -f $@

$(TILE)/views/dfse_tile_tt.spef: $(TILE)/views/dfse_tile_tt.lib
	@test -f $@

# constraints of each mode as the routed tile resolves them, from the SS and FF parasitics
$(TILE)/views/dfse_tile_func.sdc: $(TILE)/views/dfse_tile_ss.lib $(TILE)/views/dfse_tile_ff.lib FORCE
	$(call stage,dfse_tile,$@,$(TILE)/views/dfse_tile_ss.lib.hash $(TILE)/views/dfse_tile_ff.lib.hash $(BACKEND) $(TILE_SDC) flow/common/sdc_view.tcl,env SDC=$(TILE_SDC) MODE=func $(OPENROAD) flow/common/sdc_view.tcl)

$(TILE)/views/dfse_tile_shift.sdc: $(TILE)/views/dfse_tile_ss.lib $(TILE)/views/dfse_tile_ff.lib FORCE
	$(call stage,dfse_tile,$@,$(TILE)/views/dfse_tile_ss.lib.hash $(TILE)/views/dfse_tile_ff.lib.hash $(BACKEND) $(TILE_SHIFT_SDC) flow/common/sdc_view.tcl,env SDC=$(TILE_SHIFT_SDC) MODE=shift $(OPENROAD) flow/common/sdc_view.tcl)

# top
$(TOP)/synth.v: FORCE
	$(call stage,dfse,$@,$(RTL) flow/common/synth.tcl flow/common/abc.script flow/common/platform.tcl,$(YOSYS) -c flow/common/synth.tcl,$(call settings,synthesis,dfse))

$(TOP)/floorplan.odb: $(TOP)/synth.v $(TILE_VIEWS) FORCE
	$(call stage,dfse,$@,$< $(TILE)/views/dfse_tile_ss.lib.hash $(SETUP) $(TOP_SDC) flow/common/floorplan.tcl flow/common/pins.tcl flow/common/scan.tcl flow/common/vt.tcl flow/dfse/floorplan.tcl flow/dfse/pins.tcl,env SDC=$(TOP_SDC) $(OPENROAD) flow/common/floorplan.tcl,$(call early_settings,dfse))

$(TOP)/pdn.odb: $(TOP)/floorplan.odb FORCE
	$(call stage,dfse,$@,$<.hash $(SETUP) flow/common/pdn.tcl flow/dfse/pdn.tcl,$(OPENROAD) flow/common/pdn.tcl,$(call early_settings,dfse))

$(TOP)/global_place.odb: $(TOP)/pdn.odb FORCE
	$(call stage,dfse,$@,$<.hash $(SETUP) $(TOP_SDC) flow/common/global_place.tcl,env SDC=$(TOP_SDC) $(OPENROAD) flow/common/global_place.tcl,$(call early_settings,dfse))

$(TOP)/stitch.odb: $(TOP)/global_place.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) flow/common/chains.tcl flow/common/stitch.tcl,env SDC=$(TOP_SDC) $(OPENROAD) flow/common/stitch.tcl,$(call place_settings,dfse))

$(TOP)/place.odb: $(TOP)/stitch.odb FORCE
	$(call stage,dfse,$@,$<.hash $(SETUP) $(TOP_SDC) flow/common/place.tcl flow/common/vt.tcl,env SDC=$(TOP_SDC) $(OPENROAD) flow/common/place.tcl,$(call place_settings,dfse))

$(TOP)/cts.odb: $(TOP)/place.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/common/cts.tcl flow/common/vt.tcl flow/dfse/clock.tcl,env SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) $(OPENROAD) flow/common/cts.tcl,$(call cts_settings,dfse))

$(TOP)/global_route.odb: $(TOP)/cts.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) flow/common/global_route.tcl $(wildcard flow/dfse/global_route.tcl),env SDC=$(TOP_SDC) $(OPENROAD) flow/common/global_route.tcl,$(call layout_settings,dfse))

$(TOP)/route.odb: $(TOP)/global_route.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) flow/common/route.tcl,$(OPENROAD) flow/common/route.tcl,$(call layout_settings,dfse))

# The top's ECO keeps its first round under the stage's hash, so that a run that ends in the
# second round starts again there (flow/dfse/eco.tcl).
$(TOP)/eco.odb: $(TOP)/route.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) flow/common/extract.tcl flow/common/eco.tcl flow/dfse/eco.tcl flow/dfse/eco_step.tcl,env SDC=$(TOP_SDC) ECO_KEY=$$hash $(OPENROAD) flow/dfse/eco.tcl,$(call layout_settings,dfse))

# The top's clock fix stage shortens the clock nets that the ECO left long, removes hold
# buffers from failing setup paths, repairs hold and setup again and routes the changed nets
# (flow/dfse/fix.tcl); the top's final stage takes its database.
$(TOP)/fix.odb: $(TOP)/eco.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/common/extract.tcl flow/common/eco.tcl flow/dfse/eco_step.tcl flow/dfse/fix.tcl,env SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) $(OPENROAD) flow/dfse/fix.tcl,$(call layout_settings,dfse))

# The top's trim stage repairs the last setup and hold misses of the routed top on its own
# extraction at the sign-off's three corners, each mode in a session of its own, and routes the
# changed nets (flow/dfse/trim.tcl); the top's final stage takes its database.
$(TOP)/trim.odb: $(TOP)/fix.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/common/extract.tcl flow/common/eco.tcl flow/dfse/eco_step.tcl flow/dfse/trim.tcl,env SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) $(OPENROAD) flow/dfse/trim.tcl,$(call layout_settings,dfse))

$(TOP)/final.odb: $(TOP)/trim.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) flow/common/chains.tcl flow/common/final.tcl flow/dfse/final.tcl,env SDC=$(TOP_SDC) SOURCE=trim $(OPENROAD) flow/dfse/final.tcl,$(call layout_settings,dfse))

$(TOP)/final.gds: $(TOP)/final.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) flow/common/gds.tcl flow/common/gds.py,$(OPENROAD) flow/common/gds.tcl,,$(TOP)/gds.log)

# The top's views are written as the tile's, and the views group of its settings adds the
# macros' TT Liberty, which no stage of the layout reads.
$(TOP)/views/dfse_ss.lib: $(TOP)/final.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) flow/common/views.tcl,env SDC=$(TOP_SDC) CORNER=SS $(OPENROAD) flow/common/views.tcl,$(call settings,views,dfse))

$(TOP)/views/dfse_ff.lib: $(TOP)/final.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) flow/common/views.tcl,env SDC=$(TOP_SDC) CORNER=FF $(OPENROAD) flow/common/views.tcl,$(call settings,views,dfse))

$(TOP)/views/dfse_tt.lib: $(TOP)/final.odb FORCE
	$(call stage,dfse,$@,$<.hash $(BACKEND) $(TOP_SDC) flow/common/views.tcl,env SDC=$(TOP_SDC) CORNER=TT $(OPENROAD) flow/common/views.tcl,$(call settings,views,dfse))

$(TOP)/views/dfse.lef $(TOP)/views/dfse.v $(TOP)/views/dfse_ss.spef: $(TOP)/views/dfse_ss.lib
	@test -f $@

$(TOP)/views/dfse_ff.spef: $(TOP)/views/dfse_ff.lib
	@test -f $@

$(TOP)/views/dfse_tt.spef: $(TOP)/views/dfse_tt.lib
	@test -f $@

$(TOP)/views/dfse_func.sdc: $(TOP)/views/dfse_ss.lib $(TOP)/views/dfse_ff.lib FORCE
	$(call stage,dfse,$@,$(TOP)/views/dfse_ss.lib.hash $(TOP)/views/dfse_ff.lib.hash $(BACKEND) $(TOP_SDC) flow/common/sdc_view.tcl,env SDC=$(TOP_SDC) MODE=func $(OPENROAD) flow/common/sdc_view.tcl)

$(TOP)/views/dfse_shift.sdc: $(TOP)/views/dfse_ss.lib $(TOP)/views/dfse_ff.lib FORCE
	$(call stage,dfse,$@,$(TOP)/views/dfse_ss.lib.hash $(TOP)/views/dfse_ff.lib.hash $(BACKEND) $(TOP_SHIFT_SDC) flow/common/sdc_view.tcl,env SDC=$(TOP_SHIFT_SDC) MODE=shift $(OPENROAD) flow/common/sdc_view.tcl)

# pictures for runs/
runs/%_place.png: build/%/place.odb flow/common/image.tcl flow/%/config.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui -threads $(THREADS) flow/common/image.tcl > build/$*/image.log 2>&1

runs/%_route.png: build/%/final.odb flow/common/image.tcl flow/%/config.tcl
	LEVEL=$* STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui -threads $(THREADS) flow/common/image.tcl > build/$*/image.log 2>&1

runs/%_floorplan.png: build/%/pdn.odb flow/common/image.tcl flow/%/config.tcl
	LEVEL=$* STAGE=pdn QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui -threads $(THREADS) flow/common/image.tcl > build/$*/image.log 2>&1
	mv runs/$*_pdn.png $@

clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)

FORCE:

# the test command that CI runs after installing what it needs
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# both levels to GDS, the sign-off command on each and the own checks, outside CI
signoff:
	bash scripts/signoff.sh
