set pktbuf_mode eg_a
source [file join [file dirname [info script]] pktbuf.sdc]
