# FULL SIGN-OFF
# make signoff builds release 1.2 and revision 2 from the checkout to GDS, runs the sign-off
# command on each and then the project's own checks, and fails when any of them fails. Every
# check runs even when an earlier one fails, so that one run lists all that is open. The two
# sign-off runs go one after the other.
OWN_CHECKS = scan-sim reset-sim lanes clocks targets check-spares check-spares-bad

.PHONY: signoff signoff-base signoff-eco own-checks
signoff: $(PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-base: $(PNR_DIR)/final.gds
	@status=0; \
	signoff run signoff/cdu.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Revision 2 is signed off under its own configuration, with the same locked limits.
signoff-eco: $(ECO_PNR_DIR)/final.gds
	@status=0; \
	signoff run signoff/cdu_eco.toml || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The scan shift runs on the final database, whose chains are those that the stitch reported.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_DB=$(PNR_DIR)/final.odb || { echo "OWN CHECK FAIL $$check"; status=1; }; \
	done; \
	exit $$status
