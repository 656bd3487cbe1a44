VIEWS_CHECK_WORK ?= $(BUILD)/views_check
VIEWS_CHECK_THREADS ?= 2
CHECK_VIEWS_DIR ?= $(TOP_VIEWS_DIR)
FLAT_LIBS_TT = $(call OWN_ORFS_SETTING,TC_NLDM_LIB_FILES)

.PHONY: check-views check-views-bad

# The slice's Liberty views against flat timing of both levels at the view's corner. As with the
# hand-off targets, the views and databases are no prerequisites, so a missing one fails here.
views_session = $(call flat_env,func,$(2),$(ROOT)/constraints/porlock_ha.sdc,$(BANK_FINAL_SPEF)) VIEW_LIB=$(1) \
    sta -no_init -no_splash -threads $(VIEWS_CHECK_THREADS) -exit $(ROOT)/scripts/check_views.tcl > $(3) 2>&1
views_summary = grep -m 20 "^FAIL" $(1); sed -n '/^[a-z]*_clock_tree_path [a-z]*: /p; /^group /,$$p' $(1)

check-views:
	mkdir -p $(VIEWS_CHECK_WORK)
	status=0; \
	$(foreach view,slow:SS typ:TT fast:FF, \
	    $(call views_session,$(CHECK_VIEWS_DIR)/porlock_ha_$(firstword $(subst :, ,$(view))).lib,$(lastword $(subst :, ,$(view))),$(VIEWS_CHECK_WORK)/$(lastword $(subst :, ,$(view))).log) \
	        || status=1; \
	    $(call views_summary,$(VIEWS_CHECK_WORK)/$(lastword $(subst :, ,$(view))).log);) \
	exit $$status

# the fast view with the setup arc of one ring input 20 ps late, which must fail on that pin
VIEWS_BAD_PIN = ring_cw_in_req[5]
check-views-bad:
	mkdir -p $(VIEWS_CHECK_WORK)/tests
	tclsh $(ROOT)/tests/cases/views_shift_arc.tcl $(CHECK_VIEWS_DIR)/porlock_ha_fast.lib \
	    $(VIEWS_CHECK_WORK)/tests/porlock_ha_fast_shifted.lib '$(VIEWS_BAD_PIN)' 20
	! $(call views_session,$(VIEWS_CHECK_WORK)/tests/porlock_ha_fast_shifted.lib,FF,$(VIEWS_CHECK_WORK)/tests/shifted.log)
	$(call views_summary,$(VIEWS_CHECK_WORK)/tests/shifted.log)
	grep -q "^check views func FF: FAIL" $(VIEWS_CHECK_WORK)/tests/shifted.log
	grep -qF 'FAIL: setup $(VIEWS_BAD_PIN) rise:' $(VIEWS_CHECK_WORK)/tests/shifted.log
