# more u_axil area in the pin strip than the strip holds
s/^unit pin u_axil \([0-9]*\) [0-9.]*$/unit pin u_axil \1 600.000/
