# IR-drop maps and the drop below the mesh

PYTHON       ?= python3
IR_RUN       ?= build/signoff/$(DESIGN)/ir
IR_OUT       ?= build/ir_maps/signoff
IR_TITLE     ?= $(IR_RUN)
IR_SCALE_MV  ?= 0 14
IR_DEF       ?= $(BUILD)/final.def
IR_SOURCES   ?= $(BUILD)/power_sources.toml
IR_SIGNOFF   ?= build/signoff/$(DESIGN)
IR_SPLIT_OUT ?= build/ir_maps/split
IR_THREADS   ?= 4

IR_PICTURE = $(PYTHON) scripts/ir_picture.py --scale-mv $(IR_SCALE_MV) --def $(IR_DEF) --sources $(IR_SOURCES)

.PHONY: ir_maps ir_split

# Maps and region table of one run's voltage files
# The region table adds the share below the mesh when the folder holds the
# ideal-mesh solve as well.
ir_maps:
	@mkdir -p $(IR_OUT)
	$(IR_PICTURE) $(IR_RUN)/VDD.voltage.csv --rail VDD --title "$(IR_TITLE)" --out $(IR_OUT)/VDD.png
	$(IR_PICTURE) $(IR_RUN)/VSS.voltage.csv --rail VSS --title "$(IR_TITLE)" --out $(IR_OUT)/VSS.png
	$(PYTHON) scripts/ir_regions.py $(IR_RUN) --def $(IR_DEF) --out $(IR_OUT)/regions \
	  $(if $(wildcard $(IR_RUN)/VDD.below.csv),--below)

# Own solve of the routed layout, on the full grid and with an ideal mesh
# No prerequisite on the routed DEF, so that this never starts the flow.
ir_split:
	@mkdir -p $(IR_SPLIT_OUT)
	FLOW_SETUP=$(SETUP) IR_DEF=$(IR_DEF) IR_SIGNOFF=$(IR_SIGNOFF) \
	  IR_SOURCES=$(IR_SOURCES) IR_BUILD=$(IR_SPLIT_OUT) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(IR_THREADS) -log $(IR_SPLIT_OUT)/ir_split.log \
	  scripts/ir_split.tcl
	$(IR_PICTURE) $(IR_SPLIT_OUT)/VDD.voltage.csv --rail VDD --title "full grid, $(IR_DEF)" --out $(IR_SPLIT_OUT)/VDD.png
	$(IR_PICTURE) $(IR_SPLIT_OUT)/VSS.voltage.csv --rail VSS --title "full grid, $(IR_DEF)" --out $(IR_SPLIT_OUT)/VSS.png
	$(IR_PICTURE) $(IR_SPLIT_OUT)/VDD.below.csv --rail VDD --title "ideal mesh, $(IR_DEF)" --out $(IR_SPLIT_OUT)/VDD.below.png
	$(IR_PICTURE) $(IR_SPLIT_OUT)/VSS.below.csv --rail VSS --title "ideal mesh, $(IR_DEF)" --out $(IR_SPLIT_OUT)/VSS.below.png
	$(PYTHON) scripts/ir_regions.py $(IR_SPLIT_OUT) --below --def $(IR_DEF) --out $(IR_SPLIT_OUT)/regions

# Hot spots by the plan's rule, on the sign-off layout at sign-off's corner
# The split solve takes sign-off's instance power and supply, so the rule is
# judged at the corner that the limits name.
HOTSPOT_OUT ?= build/ir_maps/hotspots
.PHONY: ir_hotspots
ir_hotspots:
	$(MAKE) ir_split IR_SPLIT_OUT=$(HOTSPOT_OUT)
	$(PYTHON) scripts/ir_hotspots.py $(HOTSPOT_OUT) --def $(IR_DEF) > $(HOTSPOT_OUT)/hotspots.txt; \
	  status=$$?; cat $(HOTSPOT_OUT)/hotspots.txt; exit $$status
