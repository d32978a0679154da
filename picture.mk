# README picture

LAYOUT_PICTURE ?= doc/images/layout.png

.PHONY: picture

# Macros, cell density, reserved M7 bands and M7 straps of the final layout
picture:
	python3 scripts/layout_picture.py $(addprefix --lef ,$(PLATFORM_LEFS)) --config flow/config.mk \
		$(FINAL)/final.def $(LAYOUT_PICTURE)
