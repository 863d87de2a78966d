# Repairs of the eco stage aim this far past zero slack, in ns
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.1
