# README pictures. Each release's picture is drawn by make picture on its own commit: doc/images/layout.png
# (release 1.0), layout_1_1.png, layout_1_2.png and layout_2_0.png. On this commit make picture draws release 2.1's.

.PHONY: picture

# Macros, cell density, reserved M7 bands and M7 straps of the release 2.1 layout, with its spare gates and the
# macro clock gates with their buffers
picture: $(FINAL_DONE)
	python3 scripts/layout_picture.py $(addprefix --lef ,$(PLATFORM_LEFS)) --config flow/config.mk --spares --gates \
		$(FINAL)/final.def doc/images/layout_2_1.png
