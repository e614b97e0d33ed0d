"""Reference model of the A-MPDU aggregation engine."""
