# Penknife

Penknife is a functional ECO tool for routed and extracted IHP SG13G2 blocks. It reads
the routed OpenROAD database with its Liberty, LEF, SDC and sign-off SPEF, and the
block's current and revised gate-level netlists. It finds the smallest logic patch by
function rather than by name, maps it onto the block's scattered spare cells and free
sites while judging its timing at every mode and corner, and writes a change list that
replays on a fresh database, the patched netlist, and a report with a reason for every
change it could not map. A Tcl front end runs inside OpenROAD, and a C++ engine
(`penknife-engine`) does the logic difference, the mapping and the timing judgment.

The specification is in [doc/specification.rst](doc/specification.rst), the file
formats in [doc/formats.rst](doc/formats.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst).

## Building and testing

The machine needs OpenROAD, OpenSTA, Yosys, KLayout, the flow scripts in `$FLOW_HOME`
and the IHP SG13G2 kit in `$PDK_ROOT`. The C++ engine needs CMake, CaDiCaL, LEMON and
GoogleTest from Debian's packages (`.ci/run` installs them).

The test command, as CI runs it:

    make ci

## Bars

| bar | pktbuf | hdrparse |
|---|---|---|
| 1, patched block equal to the revised netlist | open | open |
| 2, patch 30% smaller than the baseline's | open | open |
| 3, no endpoint that met fails; WNS and TNS no worse than the no-edit rerun | open | open |
| 4, legal placement, no new DRC or antenna violation, area under +3% | open | open |
| run time of export, plan and apply under 30 minutes | open | open |

No bar has been measured yet.

## Known issues

- The full-size runs that judge the bars have not been made.
