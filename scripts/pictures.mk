BUILD ?= build
MAGICK ?= magick
PICTURES_DIR ?= $(BUILD)/pictures
PICTURE_LIMIT ?= 250000
PICTURE_WIDTH ?= 900

# The pictures only read the layout's results and never build them, so that
# a picture cannot start a layout stage.
PICTURE_TOP_DEF ?= $(BUILD)/towhee_ptg/final.def
PICTURE_PIPE_DEF ?= $(BUILD)/ptg_pipe/final.def
PICTURE_PIPE_LEF ?= $(BUILD)/ptg_pipe/ptg_pipe.lef
PICTURE_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
  fakeregfile_128x64.lef) $(PICTURE_PIPE_LEF)
PICTURE_TOP_SETTINGS ?= flow/towhee_ptg/settings.tcl
PICTURE_PIPE_SETTINGS ?= flow/ptg_pipe/settings.tcl

.PHONY: floorplan-picture small-pictures pictures-fail

# $(call floorplan_picture,OUTPUT,OPTIONS)
floorplan_picture = python3 scripts/floorplan_picture.py --top-def $(PICTURE_TOP_DEF) \
  --pipe-def $(PICTURE_PIPE_DEF) --top-settings $(PICTURE_TOP_SETTINGS) \
  --pipe-settings $(PICTURE_PIPE_SETTINGS) $(addprefix --lef ,$(PICTURE_LEFS)) \
  --width $(PICTURE_WIDTH) --limit $(PICTURE_LIMIT) --output $(1) $(2)

floorplan-picture:
	$(call floorplan_picture,$(PICTURES_DIR)/towhee_ptg_floorplan.png)

# The partition's routed picture is close to noise at this width, and with 64
# colours or more it comes out over the limit.
SMALL_PICTURE_COLOURS ?= 48

# The comment that names the generator is kept, and dates and colour
# profiles are dropped so that an unchanged picture is written the same.
PNG_EXCLUDED ?= date,time,bKGD,cHRM,gAMA,iCCP,sRGB,pHYs

# $(call small_picture,INPUT,OUTPUT)
define small_picture
@test -f $(1) || { echo "small_picture: FAIL missing $(1)"; exit 1; }
@mkdir -p $(dir $(2))
$(MAGICK) $(1) -resize $(PICTURE_WIDTH)x -dither None -colors $(SMALL_PICTURE_COLOURS) \
  -set comment "resized by scripts/pictures.mk from $(notdir $(1))" \
  -define png:exclude-chunks=$(PNG_EXCLUDED) PNG8:$(2)
@size=$$(stat -c %s $(2)); \
  if [ $$size -gt $(PICTURE_LIMIT) ]; then rm -f $(2); echo "small_picture: FAIL $(2) has $$size bytes, over $(PICTURE_LIMIT)"; exit 1; fi; \
  echo "small_picture: PASS $(2) $$size bytes"
endef

small-pictures:
	$(call small_picture,$(BUILD)/ptg_pipe_route.png,$(PICTURES_DIR)/ptg_pipe_route.png)
	$(call small_picture,$(BUILD)/towhee_ptg_route.png,$(PICTURES_DIR)/towhee_ptg_route.png)

# $(call picture_expect_fail,NAME,COMMAND,TEXT) passes when COMMAND exits non-zero and prints TEXT
define picture_expect_fail
@$(2) > $(PICTURES_DIR)/fail/$(1).log 2>&1; status=$$?; \
  grep "FAIL" $(PICTURES_DIR)/fail/$(1).log; \
  if [ $$status -eq 0 ]; then echo "$(1) passed a bad input"; exit 1; fi; \
  if ! grep -q -e '$(3)' $(PICTURES_DIR)/fail/$(1).log; then echo "$(1) failed, but without '$(3)'"; exit 1; fi
endef

pictures-fail:
	@mkdir -p $(PICTURES_DIR)/fail
	$(call picture_expect_fail,missing_def,$(MAKE) --no-print-directory floorplan-picture \
	  PICTURES_DIR=$(PICTURES_DIR)/fail PICTURE_TOP_DEF=$(PICTURES_DIR)/fail/none.def,FAIL missing DEF)
	$(call picture_expect_fail,missing_size,$(MAKE) --no-print-directory floorplan-picture \
	  PICTURES_DIR=$(PICTURES_DIR)/fail PICTURE_LEFS="$(filter-out %_L_1x_220121a.lef,$(PICTURE_LEFS))",has no size in the LEFs)
	sed 's/^set picture_groups {/&u_parser.* /' $(PICTURE_PIPE_SETTINGS) > $(PICTURES_DIR)/fail/ptg_pipe_settings.tcl
	grep -q 'u_parser' $(PICTURES_DIR)/fail/ptg_pipe_settings.tcl
	$(call picture_expect_fail,missing_unit,$(MAKE) --no-print-directory floorplan-picture \
	  PICTURES_DIR=$(PICTURES_DIR)/fail PICTURE_PIPE_SETTINGS=$(PICTURES_DIR)/fail/ptg_pipe_settings.tcl,no cell of unit u_parser)
	$(call picture_expect_fail,missing_font,$(call floorplan_picture,$(PICTURES_DIR)/fail/font.png,--font No-Such-Font),has no font)
	$(call picture_expect_fail,large_floorplan,$(MAKE) --no-print-directory floorplan-picture \
	  PICTURES_DIR=$(PICTURES_DIR)/fail PICTURE_LIMIT=20000,over the limit)
	test ! -f $(PICTURES_DIR)/fail/towhee_ptg_floorplan.png
	$(call picture_expect_fail,large_small,$(MAKE) --no-print-directory small-pictures \
	  PICTURES_DIR=$(PICTURES_DIR)/fail PICTURE_LIMIT=20000,over 20000)
	@echo "pictures failed on every bad input"
