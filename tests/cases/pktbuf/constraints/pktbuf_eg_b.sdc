set pktbuf_mode eg_b
source [file join [file dirname [info script]] pktbuf.sdc]
