# more u_axil area in the north band than the band holds
s/^unit north u_axil \([0-9]*\) [0-9.]*$/unit north u_axil \1 600.000/
