// Seeded choice for the settling models: late() is true for half of the
// calls, from a 64-bit xorshift generator per instance, seeded by
// +settle_seed=N and by the instance's path. The count of late choices per
// run is printed, so a settling run that never settled late is seen.
module ptg_settle_source;

    longint unsigned state;
    bit              enabled;
    longint unsigned late_count;
    longint unsigned calls;

    initial begin
        string path;
        longint unsigned seed;
        path = $sformatf("%m");
        enabled = $value$plusargs("settle_seed=%d", seed);
        state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
        for (int i = 0; i < path.len(); i++) state = (state ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
        if (state == 0) state = 1;
        late_count = 0;
        calls = 0;
    end

    function automatic bit late();
        if (!enabled) return 1'b0;
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        calls++;
        if (state[32]) late_count++;
        return state[32];
    endfunction

    final begin
        if (enabled && calls > 0) $display("- settle %m: %0d of %0d changes taken an edge late", late_count, calls);
    end

endmodule
