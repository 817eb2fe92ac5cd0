# ==============================================================================
# layout_parts.tcl : laypnr settings kept in the database
# ==============================================================================

# laypnr buffers nets over hardened blocks, resets and block inputs against
# switching neighbours, which no limit of the constraints asks for. At the
# top that took 33,000 buffers in the repair after global route and
# overflowed it, so these cures are off at both levels.
set_signoff_parts -noise_cures 0
