# Stepping F's benches and lockstep
