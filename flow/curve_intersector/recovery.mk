# ==============================================================================
# recovery.mk : top Vt recovery settings
# ==============================================================================

# Sign-off extracts its own wires, and on the top they read setup up to
# 6.4 ps under the layout's extraction at the endpoints within 30 ps of
# failing (make_signoff_05, 699 endpoints, a bank node's key register the
# worst). The top's own rounds keep a setup band of 10 ps, that gap and
# 3.6 ps to spare (Specification, Vt Recovery).
RECOVER_SETUP_GUARD_PS_curve_intersector := 10
