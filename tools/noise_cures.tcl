# Hook of the top's global route (laypnr)
#
# The router's repairs buffer nets into and over hardened blocks against
# crosstalk, which no limit of ours asks for. At the top that put 11,630
# buffers into 9,087 nets after global routing, and the incremental route
# then overflowed (GRT-0232), so those cures are turned off. The setting is
# kept in the database for the later stages.
if {[info commands set_signoff_parts] ne ""} {
  set_signoff_parts -noise_cures 0
}
