# partition hold buffers at 8.57% of the standard-cell area
s/^ptg_pipe \([0-9]*\) [0-9.]* /ptg_pipe \1 450.0000 /
