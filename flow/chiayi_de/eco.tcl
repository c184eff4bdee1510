# REPAIR ROUNDS
# Margins against the sign-off extraction, which is run afresh on the layout
set eco_rounds 2
set eco_setup_margin_ns 0.02
set eco_hold_margin_ns 0.03
