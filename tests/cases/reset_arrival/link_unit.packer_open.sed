# Packer opened by the link-side egress_open, past its synchronizer
/^    \.egress_open    (egress_open_seen),$/s/egress_open_seen/egress_open/
