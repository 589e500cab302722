# Caprera-MLS layout picture

# The picture names no prerequisite, so that drawing one never starts the flow

PICTURE_ODB ?= $(or $(PLACE_ODB),$(BUILD)/flow/place.odb)
PICTURE_PNG ?= runs/layout.png
PYTHON_EXE ?= python3

.PHONY: picture

picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(PICTURE_PNG) PICTURE_DIR=$(BUILD)/picture $(PYTHON_EXE) scripts/layout_picture.py
