# ECO 1 of vdisp: the block's own limits, unchanged
include = "signoff/vdisp.limits.toml"
