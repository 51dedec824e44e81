# utr_b, the all-layer stepping of the base
