# Lockstep comparison of two RTL versions

.PHONY: lockstep lockstep-releases lockstep-fault lockstep-b lockstep-b-fault

# Release RTL against the patched copy of the metal-only revision
lockstep: meco-src
	@tests/lockstep/run.sh lock

# Release 1.0 against release 1.1
lockstep-releases:
	@tests/lockstep/run.sh releases

# utr_b of release 1.6 against utr_b's RTL now
lockstep-b: b-src
	@tests/lockstep/run.sh b

# Plant a CTRL read fault and a beat fault in copies of utr_b's RTL
lockstep-b-fault: b-src
	@tests/lockstep/run.sh --fault read b
	@tests/lockstep/run.sh --fault beat b

# Plant a CTRL read fault and a beat fault in copies of the patched RTL, each of which must fail the comparison
lockstep-fault: meco-src
	@tests/lockstep/run.sh --fault read lock
	@tests/lockstep/run.sh --fault beat lock
