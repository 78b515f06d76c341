FAULTS_JOBS ?= 3
FAULTS_OUT  ?= build/faults

.PHONY: faults

# PLANTED FAULTS
# Every row of the committed fault table, each in a copy of the last commit.
faults:
	tclsh tests/faults/run.tcl -out $(FAULTS_OUT) -jobs $(FAULTS_JOBS)
