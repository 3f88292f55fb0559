# CROSSTALK CURES
# Repair buffers every net that switching neighbours might slow down, each wire over a hardened
# block among them. Sign-off times without crosstalk, and at the top these cures took about
# 12,000 buffers after global routing, so a level's settings can turn them off.
if {[info exists crosstalk_cures] && !$crosstalk_cures} {
  set_signoff_parts -noise_cures 0
}
