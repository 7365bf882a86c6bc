# Stepping F's checks
