# a figure that is no number
6i cclk fast 7117 282.000 n/a 305.100
