# README picture

LAYOUT_PICTURE ?= doc/images/layout.png

.PHONY: picture

# Macros, cell density, reserved M7 bands and M7 straps of the final layout
picture:
	python3 scripts/layout_picture.py $(addprefix --lef ,$(PLATFORM_LEFS)) --config flow/config.mk \
		$(FINAL)/final.def $(LAYOUT_PICTURE)

# The same picture of release 1.1, with the refinement patch and the spare gates drawn over the density
.PHONY: picture-1-1
picture-1-1: $(FINAL_DONE)
	python3 scripts/layout_picture.py $(addprefix --lef ,$(PLATFORM_LEFS)) --config flow/config.mk --highlight \
		$(FINAL)/final.def doc/images/layout_1_1.png
