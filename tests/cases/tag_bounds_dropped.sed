# The written functional constraints without the bounds of the two handshake tags: each bound is a set_max_delay
# written over three lines, of which the last names the tag's synchronizer.
/^set_max_delay -ignore_clock_latency\\$/{
N
N
/u_tag_sync\|u_ack_tag_sync/d
}
