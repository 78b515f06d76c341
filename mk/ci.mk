CI_CHANGES  ?= 01 04
# Changes routed without the route guard. On the reduced start of the mended RTL the
# guard's first round on 04 held 109 stretches, and its detailed route still had 10
# violations after 45 iterations and 40 minutes.
CI_NO_GUARD ?= 04
export CI_NO_GUARD
