# engine floorplan: the macros by band, the port strip and the density of the placed cells
ENGINE_FLOORPLAN_DEF ?= $(ENGINE_BUILD)/3_4_detail_place.def

engine-floorplan-picture: $(ENGINE_BUILD)/floorplan.png

# The placed DEF is taken as it stands, and placement is not started from here.
$(ENGINE_BUILD)/floorplan.png: flow/engine/floorplan_picture.tcl $(ENGINE_FLOORPLAN_DEF)
	PICTURE_DEF=$(ENGINE_FLOORPLAN_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit $< > $(@:.png=_picture.log) 2>&1 || { tail -n 20 $(@:.png=_picture.log); exit 1; }

.PHONY: engine-floorplan-picture
