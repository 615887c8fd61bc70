# Sign-off
#
#   make signoff                        both levels to their finished layouts, then the sign-off
#                                       command on each level and the project's own checks
#   make signoff SIGNOFF_ARGS=--record  the same, renewing runs/signoff.csv
#
# Each level is built at the thread count it was closed at. The command runs
# on one level at a time. Every check runs even after one has failed, and
# the target fails at the end if any did.

SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_LEVELS := scu_tile scu_top
SIGNOFF_ARGS   ?=

# The project's own checks, after the command
SIGNOFF_CHECKS := check-floorplan check-chains check-xstart flat-timing xtalk-timing shift-sim shift-ir \
    signoff-cells-scu_tile signoff-cells-scu_top

.PHONY: signoff signoff-layouts signoff-command signoff-checks $(addprefix signoff-cells-,$(SIGNOFF_LEVELS))

signoff:
	@$(MAKE) --no-print-directory signoff-layouts
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	echo "signoff: the project's own checks, logged in $(SIGNOFF_OUT)/checks$(G).log"; \
	$(MAKE) --no-print-directory -k signoff-checks > $(SIGNOFF_OUT)/checks$(G).log 2>&1 || status=1; \
	grep -h 'PASS\|FAIL\|rror' $(SIGNOFF_OUT)/checks$(G).log | tail -n 60; \
	exit $$status

# Build both levels, the top's ECO included
signoff-layouts:
	$(MAKE) --no-print-directory scu_tile-eco scu_tile-views THREADS=$(CI_TILE_THREADS)
	$(MAKE) --no-print-directory scu_top-eco scu_top-bumps THREADS=$(CI_TOP_THREADS)

# Run the command on each level in turn
signoff-command:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    echo "signoff: $$level"; \
	    signoff run signoff/$${level}$(G).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$${level}$(G) \
	        > $(SIGNOFF_OUT)/$${level}$(G).log 2>&1 || status=1; \
	    grep '^PASS\|^FAIL\|^OPEN\|^SIGNOFF\|^figures' $(SIGNOFF_OUT)/$${level}$(G).log; \
	done; \
	exit $$status

signoff-checks: $(SIGNOFF_CHECKS)

$(addprefix signoff-cells-,$(SIGNOFF_LEVELS)): signoff-cells-%:
	$(MAKE) --no-print-directory check-cells LEVEL=$* STAGE=final
