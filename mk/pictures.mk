# ============================================================================
# pictures.mk : layout pictures of the final databases
# ============================================================================

PICTURE_DIR       := $(BUILD)/pictures
PICTURE_SCRIPT    := scripts/layout_png.py
PICTURE_SLICE_DB  ?= $(BUILD)/ha_slice/final.odb
PICTURE_TOP_DB    ?= $(BUILD)/ha_top/final.odb
PICTURE_OPENROAD   = openroad -python -no_init -no_splash -threads 1 -exit

.PHONY: picture-slice picture-top pictures

pictures: picture-slice picture-top

# Only the top straps of each level are drawn, because the lower layers
# would fill the picture at this scale.

# ---------------------------------------------------------------- slice
picture-slice: $(PICTURE_DIR)/ha_slice.png

$(PICTURE_DIR)/ha_slice.png: $(PICTURE_SLICE_DB) $(PICTURE_SCRIPT)
	$(PICTURE_OPENROAD) $(PICTURE_SCRIPT) $< $@ --straps M6

# ---------------------------------------------------------------- top
picture-top: $(PICTURE_DIR)/ha_top.png

$(PICTURE_DIR)/ha_top.png: $(PICTURE_TOP_DB) $(PICTURE_SCRIPT)
	$(PICTURE_OPENROAD) $(PICTURE_SCRIPT) $< $@ --straps M7 M8 M9
