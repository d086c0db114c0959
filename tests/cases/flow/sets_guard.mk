# ----------------------------------------------------------------------
# sets_guard.mk  Target that turns on the allow-fail guard
# ----------------------------------------------------------------------

pnr-anyway:
	PNR_ALLOW_FAIL=1 flow/pnr.sh barrel 1
