JOINT_WORK ?= $(BUILD)/handoff/joint
JOINT_THREADS ?= 2
JOINT_SKEW_PS ?= 0

# As in the hand-off targets, the inputs are not prerequisites, so that a missing database fails
# here instead of starting a build.
JOINT_TOP_NETLIST ?= $(TOP_FINAL_V)
JOINT_TOP_SPEF ?= $(TOP_FINAL_SPEF)
JOINT_BANK_LIB_SS ?= $(TOP_BANK_SLOW_LIB)
JOINT_BANK_LIB_FF ?= $(TOP_BANK_FAST_LIB)
JOINT_SESSIONS = func_SS func_FF shift_SS shift_FF
JOINT_LIMITS = $(JOINT_WORK)/skew_limits.txt

.PHONY: ring-joint ring-joint-bad

# two slices joined by their ring pins: session (mode_corner), skews in ps, output folder
joint_session = joint_session() { \
    corner=$${1\#*_}; \
    if [ "$$corner" = SS ]; then libs="$(FLAT_LIBS_SS)"; bank=$(JOINT_BANK_LIB_SS); \
    else libs="$(FLAT_LIBS_FF)"; bank=$(JOINT_BANK_LIB_FF); fi; \
    SIGNOFF_MODE=$${1%_*} JOINT_CORNER=$$corner JOINT_SKEW_PS="$$2" JOINT_LIBS="$$libs" JOINT_BANK_LIB=$$bank \
        JOINT_TOP_NETLIST=$(JOINT_TOP_NETLIST) JOINT_TOP_SPEF=$(JOINT_TOP_SPEF) JOINT_WORK=$$3 \
        sta -no_init -no_splash -threads $(JOINT_THREADS) -exit $(ROOT)/scripts/ring_joint.tcl < /dev/null > $$3.log 2>&1; \
    result=$$?; \
    grep -E "^(FAIL|ring joint|joint|parasitics|port budgets|clock gates|skew|c?cw |whole design)" $$3.log; \
    return $$result; \
}

# Each session at JOINT_SKEW_PS gives the skew limits of its own checks. The tightest go to
# $(JOINT_LIMITS), and every session is run again at both, each taken down to whole ps.
ring-joint:
	mkdir -p $(JOINT_WORK)
	rm -f $(JOINT_LIMITS)
	@$(joint_session); \
	status=0; \
	for session in $(JOINT_SESSIONS); do \
	    joint_session $$session "$(JOINT_SKEW_PS)" $(JOINT_WORK)/$$session || status=1; \
	done; \
	for limit in late early; do \
	    for session in $(JOINT_SESSIONS); do \
	        sed -n "s/^skew limit $$limit: \([-0-9.]*\) ps, set by \([a-z]* [a-z]*\)$$/$$limit \1 \2 $$session/p" \
	            $(JOINT_WORK)/$$session.log | tail -1; \
	    done > $(JOINT_WORK)/skew_$$limit.txt; \
	    if [ $$(wc -l < $(JOINT_WORK)/skew_$$limit.txt) -ne $(words $(JOINT_SESSIONS)) ]; then \
	        echo "ring joint: FAIL, a session gives no $$limit skew limit"; exit 1; \
	    fi; \
	    sort -k2,2g $(JOINT_WORK)/skew_$$limit.txt | head -1 >> $(JOINT_LIMITS); \
	done; \
	late=$$(awk '$$1 == "late" { v = int($$2); if (v > $$2) v--; print v }' $(JOINT_LIMITS)); \
	early=$$(awk '$$1 == "early" { v = int($$2); if (v > $$2) v--; print v }' $(JOINT_LIMITS)); \
	awk '{ printf "ring joint: %s skew limit %.1f ps, set by %s %s in %s\n", $$1, $$2, $$3, $$4, $$5 }' $(JOINT_LIMITS); \
	echo "ring joint: B's clock may come up to $$late ps later or $$early ps earlier than A's"; \
	for session in $(JOINT_SESSIONS); do \
	    joint_session $$session "$$late $$((-early))" $(JOINT_WORK)/$${session}_limits || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "ring joint: FAIL"; exit 1; fi; \
	echo "ring joint: PASS"

# One ps beyond each limit, in the session that set it, must fail on the check that set it.
ring-joint-bad:
	mkdir -p $(JOINT_WORK)/tests
	test -s $(JOINT_LIMITS) || { echo "ring joint bad: no $(JOINT_LIMITS), which make ring-joint writes"; exit 1; }
	@$(joint_session); \
	while read limit value lane check session; do \
	    skew=$$(awk -v limit=$$limit -v value=$$value \
	        'BEGIN { v = int(value); if (v > value) v--; print (limit == "late" ? v + 1 : -(v + 1)) }'); \
	    echo "ring joint bad: $$session at a skew of $$skew ps"; \
	    ! joint_session $$session $$skew $(JOINT_WORK)/tests/$${session}_$$limit || exit 1; \
	    grep -q "^FAIL: $$lane $$check slack is -" $(JOINT_WORK)/tests/$${session}_$$limit.log || exit 1; \
	done < $(JOINT_LIMITS)
