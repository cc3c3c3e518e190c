# latest aclk sink at SS 11 ps over the cap
s/^aclk slow \([0-9]*\) \([0-9.]*\) \([0-9.]*\) [0-9.]*$/aclk slow \1 \2 \3 431.000/
