# Lockstep comparison of two RTL versions

.PHONY: lockstep lockstep-releases lockstep-fault

# Release RTL against the patched copy of the metal-only revision
lockstep: meco-src
	@tests/lockstep/run.sh lock

# Release 1.0 against release 1.1
lockstep-releases:
	@tests/lockstep/run.sh releases

# Plant a CTRL read fault and a beat fault in copies of the patched RTL, each of which must fail the comparison
lockstep-fault: meco-src
	@tests/lockstep/run.sh --fault read lock
	@tests/lockstep/run.sh --fault beat lock
