# FULL SIGN-OFF
# make signoff builds the block from the checkout to GDS, runs the sign-off command and then
# the project's own checks, and fails when any of them fails. Every check runs even when an
# earlier one fails, so that one run lists all that is open.
OWN_CHECKS = scan-sim reset-sim lanes clocks targets gate-enables check-spares check-spares-bad edge-check edge-check-bad bench-rules shift-endpoints shift-libs-bad

.PHONY: signoff own-checks
signoff: $(PNR_DIR)/final.gds
	@status=0; \
	signoff run signoff/cdu.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The scan shift runs on the final database, whose chains are those that the stitch reported.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_DB=$(PNR_DIR)/final.odb || { echo "OWN CHECK FAIL $$check"; status=1; }; \
	done; \
	exit $$status
