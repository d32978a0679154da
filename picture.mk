# README pictures. doc/images/layout.png is release 1.0's (run 07), drawn by `make picture` on its commit; on
# this commit `make picture` draws release 1.1's.

.PHONY: picture picture-1-1
picture: picture-1-1

# Macros, cell density, reserved M7 bands and M7 straps of the release 1.1 layout, with the refinement patch and
# the spare gates drawn over the density
picture-1-1: $(FINAL_DONE)
	python3 scripts/layout_picture.py $(addprefix --lef ,$(PLATFORM_LEFS)) --config flow/config.mk --highlight \
		$(FINAL)/final.def doc/images/layout_1_1.png
