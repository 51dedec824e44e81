# Own checks of utr_b
