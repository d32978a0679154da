# README pictures. Each release's picture is drawn by make picture on its own commit: doc/images/layout.png
# (release 1.0), layout_1_1.png and layout_1_2.png. On this commit make picture draws release 2.0's.

.PHONY: picture

# Macros, cell density, reserved M7 bands and M7 straps of the release 2.0 layout, with its spare gates
picture: $(FINAL_DONE)
	python3 scripts/layout_picture.py $(addprefix --lef ,$(PLATFORM_LEFS)) --config flow/config.mk --spares \
		$(FINAL)/final.def doc/images/layout_2_0.png
