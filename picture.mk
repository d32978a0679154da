# README pictures. Each release's picture is drawn by make picture on its own commit: doc/images/layout.png
# (release 1.0), layout_1_1.png, layout_1_2.png, layout_2_0.png, layout_2_1.png and layout_3_0.png. On this commit
# make picture draws the derivative's, release 3.0.2 (layout_3_0_2.png), and make picture LEVEL=2_1 release 2.1.2's
# (layout_2_1_2.png).

.PHONY: picture

# Macros, cell density, reserved M7 bands and M7 straps of the level's layout, with its spare gates and the
# macro clock gates with their buffers
PICTURE_FILE := $(if $(filter 2160p30,$(LEVEL)),layout_3_0_2.png,layout_2_1_2.png)
picture: $(FINAL_DONE)
	python3 scripts/layout_picture.py $(addprefix --lef ,$(PLATFORM_LEFS)) --config $(FLOW_CONFIG) --spares --gates \
		$(FINAL)/final.def doc/images/$(PICTURE_FILE)
