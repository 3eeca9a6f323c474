# Content stamps of the flow's sources

# A checkout gives every source a new date while build/ is kept, so a stage
# depends on an MD5 stamp of each source instead of the source itself.
# stamp.sh replaces a stamp only when the sum differs, and the stamp's date
# then moves with the content alone. A new stamp takes its source's date,
# which judges a build folder from before the stamps by dates once.

# Stamp names
# The scripts are stamped under FLOW_SCRIPTS/ whichever copy FLOW_SCRIPTS
# names, to avoid rerunning stages on a snapshot with the same content.
# Files outside the checkout keep their full path under ABSOLUTE/.
stamp_name = $(patsubst /%,ABSOLUTE/%,$(patsubst $(FLOW_ROOT)/%,%,$(if $(FLOW_SCRIPTS),$(patsubst \
  $(abspath $(FLOW_SCRIPTS))/%,FLOW_SCRIPTS/%,$(abspath $(1))),$(abspath $(1)))))
stamp_source = $(if $(filter FLOW_SCRIPTS/%,$(1)),$(patsubst FLOW_SCRIPTS/%,$(FLOW_SCRIPTS)/%,$(1)),$(if \
  $(filter ABSOLUTE/%,$(1)),$(patsubst ABSOLUTE/%,/%,$(1)),$(FLOW_ROOT)/$(1)))

# $(call stamps,FOLDER,FILES) names the stamps of FILES in FOLDER/stamps
stamps = $(foreach file,$(2),$(1)/stamps/$(call stamp_name,$(file)).md5)

# Recipe of a FOLDER/stamps/%.md5 rule. The rule must give it the + prefix,
# because make -n and make -q would otherwise take every stamp as changed.
STAMP_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/stamp.sh
write_stamp = sh $(STAMP_SCRIPT) $(call stamp_source,$*) $@

.PHONY: FORCE
FORCE:
