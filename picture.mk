# README pictures. doc/images/layout.png is release 1.0's (run 07), drawn by `make picture` on its commit; on
# this commit `make picture` draws release 1.1's and release 1.2's.

.PHONY: picture picture-1-1 picture-1-2
picture: picture-1-1 picture-1-2

# Macros, cell density, reserved M7 bands and M7 straps of the release 1.1 layout, with the refinement patch and
# the spare gates drawn over the density. It reads the patched layout by its own path, because FINAL names the
# release 1.2 layout by default.
picture-1-1: $(PATCH)/patch.done
	python3 scripts/layout_picture.py $(addprefix --lef ,$(PLATFORM_LEFS)) --config flow/config.mk --highlight \
		$(PATCH)/final.def doc/images/layout_1_1.png

# The release 1.2 layout, with the spare gates in use drawn apart from the free ones
picture-1-2: $(FINAL_DONE)
	python3 scripts/layout_picture.py $(addprefix --lef ,$(PLATFORM_LEFS)) --config flow/config.mk --highlight-used \
		$(FINAL)/final.def doc/images/layout_1_2.png
