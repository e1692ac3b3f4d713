// Reference arithmetic for the chip testbench, written from the specification's formulas
package bge_tb_reference;

    localparam longint ONE = 64'sd16777216;
    localparam longint COMMITTED = 64'h0000_0000_C3A5_5A3C;

    // Saturation
    function automatic longint sat(longint value, longint low, longint high);
        if (value < low) return low;
        if (value > high) return high;
        return value;
    endfunction

    function automatic longint sat32(longint value);
        return sat(value, -64'sd2147483648, 64'sd2147483647);
    endfunction

    function automatic longint add32(longint a, longint b);
        return sat32(a + b);
    endfunction

    function automatic longint sub32(longint a, longint b);
        return sat32(a - b);
    endfunction

    function automatic longint fmul(longint a, longint b);
        return sat32((a * b + 64'sd8388608) >>> 24);
    endfunction

    // Reciprocal seed, round half up
    function automatic longint seed(int index);
        longint divisor;
        divisor = 1026 + 4 * index;
        return (64'sd134217728 + divisor) / (2 * divisor);
    endfunction

    // Lane position p before saturation, for a non-empty bucket
    function automatic longint lane_unsaturated_position(longint diff, longint sum);
        int  lz;
        longint m;
        longint y0;
        longint d;
        longint r;
        longint x;
        lz = 0;
        while (((sum << lz) & 64'h400) == 0) lz++;
        m = sum << lz;
        y0 = seed(int'((m >> 2) & 255));
        d = m * y0 - 64'sd67108864;
        r = y0 - ((y0 * d + 64'sd33554432) >>> 26);
        x = diff * r;
        return (x + (64'sd1 << (10 - lz))) >>> (11 - lz);
    endfunction

    function automatic longint lane_position(longint diff, longint sum);
        if (sum <= 0) return 0;
        return sat(lane_unsaturated_position(diff, sum), -32768, 32767);
    endfunction

    // Z + O before saturation, for a non-empty bucket
    function automatic longint lane_unsaturated_output(longint diff, longint sum, logic [31:0] gain_word);
        longint gain;
        longint offset;
        gain = longint'($signed(gain_word[31:16]));
        offset = longint'($signed(gain_word[15:0]));
        return ((lane_position(diff, sum) * gain + 64'sd8192) >>> 14) + offset;
    endfunction

    // Gain and offset from the gain word
    function automatic longint lane_output(longint diff, longint sum, logic [31:0] gain_word);
        if (sum <= 0) return 0;
        return sat(lane_unsaturated_output(diff, sum, gain_word), -32768, 32767);
    endfunction

    function automatic bit outside_q15(longint value);
        return value < -32768 || value > 32767;
    endfunction

    // A non-empty bucket is clipped when its position or its output saturates
    function automatic bit lane_clipped(longint diff, longint sum, logic [31:0] gain_word);
        if (sum <= 0) return 1'b0;
        return outside_q15(lane_unsaturated_position(diff, sum))
               || outside_q15(lane_unsaturated_output(diff, sum, gain_word));
    endfunction

    // Loop-gain scale from the filtered charge
    function automatic int lane_scale(longint q, int q_lo, int q_hi, int slope);
        longint qi;
        longint value;
        qi = q >> 8;
        if (qi < q_lo) return 0;
        if (qi >= q_hi) return 255;
        value = ((qi - q_lo) * slope) >> 8;
        return (value > 255) ? 255 : int'(value);
    endfunction

    // Charge filter: returns the new q, sets step when it loads
    function automatic longint charge_update(longint sum, longint q, bit force_load, int filter_shift,
                                             int step_threshold, output bit step);
        longint s;
        longint delta;
        int shift;
        s = (sum > 0) ? (sum << 8) : 0;
        delta = s - q;
        if (force_load || delta > (longint'(step_threshold) << 8) || -delta > (longint'(step_threshold) << 8)) begin
            step = 1'b1;
            return s;
        end
        step = 1'b0;
        shift = (filter_shift > 8) ? 8 : filter_shift;
        return q + (delta >>> shift);
    endfunction

    function automatic logic [31:0] charge_word(longint sum, longint q, bit step);
        logic [31:0] word;
        word[31:20] = sum[11:0];
        word[19:1] = q[18:0];
        word[0] = step;
        return word;
    endfunction

    // RLS reciprocal of a positive Q8.24 value
    function automatic longint recip(longint v);
        int lz;
        longint m;
        longint mn;
        longint y0;
        longint d;
        longint y1;
        lz = 1;
        while (((v << (lz - 1)) & 64'h4000_0000) == 0) lz++;
        m = v << (lz - 1);
        mn = m >> 14;
        y0 = seed(int'((mn >> 8) & 255));
        d = mn * y0 - 64'sd4294967296;
        y1 = y0 - ((y0 * d + 64'sd2147483648) >>> 32);
        return sat32(y1 << (lz + 1));
    endfunction

    function automatic longint regressor(longint qq, int x_ref, int x_shift);
        return sat32((qq - (longint'(x_ref) << 8)) <<< x_shift);
    endfunction

    // One channel's state, words 0..15 of its block
    typedef struct {
        longint t[4];
        longint p[10];
        longint obs_y;
        longint obs_x;
        longint count;
        bit     committed;
    } rls_state_t;

    function automatic int p_slot(int i, int j);
        int a;
        int b;
        a = (i < j) ? i : j;
        b = (i < j) ? j : i;
        case (a)
            0: return b;
            1: return 3 + b;
            2: return 5 + b;
            default: return 9;
        endcase
    endfunction

    function automatic rls_state_t rls_initial(longint p0);
        rls_state_t state;
        state.t[0] = ONE;
        for (int i = 1; i < 4; i++) state.t[i] = 0;
        for (int i = 0; i < 10; i++) state.p[i] = 0;
        for (int i = 0; i < 4; i++) state.p[p_slot(i, i)] = p0;
        state.obs_y = 0;
        state.obs_x = 0;
        state.count = 0;
        state.committed = 1'b1;
        return state;
    endfunction

    // RLS parameters as a round takes them at its start marker
    typedef struct {
        int     lambda_shift;
        int     x_ref;
        int     x_shift;
        longint mean_scale;
        longint pilot_gain;
        longint p_max;
        longint p0;
        longint g_min;
    } rls_params_t;

    // Observation of one turn
    function automatic void rls_observation(longint qsum, longint pilot, rls_params_t params, output longint x_obs,
                                            output longint y);
        longint mean;
        mean = (qsum * params.mean_scale + 64'sd8388608) >>> 24;
        x_obs = regressor(mean, params.x_ref, params.x_shift);
        y = sat32((pilot * params.pilot_gain + 64'sd128) >>> 8);
    endfunction

    // Update of one channel; restarted is set when den <= 0
    function automatic rls_state_t rls_update(rls_state_t state, longint x, longint y, rls_params_t params,
                                              output bit restarted);
        rls_state_t next;
        longint phi[4];
        longint v[4];
        longint k[4];
        longint trace;
        longint s;
        longint lambda;
        longint den;
        longint inv;
        longint e;
        longint estimate;
        bit forgetting;
        next = state;
        restarted = 1'b0;
        phi[0] = ONE;
        phi[1] = x;
        phi[2] = fmul(x, x);
        phi[3] = fmul(phi[2], x);
        trace = add32(add32(add32(state.p[p_slot(0, 0)], state.p[p_slot(1, 1)]), state.p[p_slot(2, 2)]),
                      state.p[p_slot(3, 3)]);
        forgetting = (trace <= params.p_max);
        for (int i = 0; i < 4; i++) begin
            v[i] = state.p[p_slot(i, 0)];
            for (int j = 1; j < 4; j++) v[i] = add32(v[i], fmul(state.p[p_slot(i, j)], phi[j]));
        end
        s = v[0];
        for (int j = 1; j < 4; j++) s = add32(s, fmul(phi[j], v[j]));
        lambda = forgetting ? (ONE - (ONE >> params.lambda_shift)) : ONE;
        den = add32(lambda, s);
        if (den <= 0) begin
            restarted = 1'b1;
            next = rls_initial(params.p0);
            return next;
        end
        inv = recip(den);
        for (int i = 0; i < 4; i++) k[i] = fmul(v[i], inv);
        estimate = state.t[0];
        for (int j = 1; j < 4; j++) estimate = add32(estimate, fmul(state.t[j], phi[j]));
        e = sub32(y, estimate);
        for (int i = 0; i < 4; i++) next.t[i] = add32(state.t[i], fmul(k[i], e));
        for (int i = 0; i < 4; i++) begin
            for (int j = i; j < 4; j++) begin
                longint value;
                value = sub32(state.p[p_slot(i, j)], fmul(k[i], v[j]));
                if (forgetting) value = add32(value, value >>> params.lambda_shift);
                next.p[p_slot(i, j)] = value;
            end
        end
        next.obs_y = y;
        next.obs_x = x;
        next.count = (state.count + 1) & 64'hFFFF_FFFF;
        next.committed = 1'b1;
        return next;
    endfunction

    // Gain of one bucket from the channel's coefficients
    function automatic logic [15:0] rls_gain(rls_state_t state, longint q, rls_params_t params);
        longint xb;
        longint h;
        longint inv;
        longint g;
        xb = regressor(q, params.x_ref, params.x_shift);
        h = state.t[3];
        h = add32(fmul(h, xb), state.t[2]);
        h = add32(fmul(h, xb), state.t[1]);
        h = add32(fmul(h, xb), state.t[0]);
        if (h < params.g_min) h = params.g_min;
        inv = recip(h);
        g = (inv + 512) >>> 10;
        if (g > 32767) g = 32767;
        return g[15:0];
    endfunction

    // 64-bit word w of a channel's block as the engine writes it
    function automatic logic [63:0] rls_word(rls_state_t state, int w);
        longint value;
        if (w < 4) value = state.t[w];
        else if (w < 14) value = state.p[w - 4];
        else if (w == 14) return {state.obs_x[39:8], state.obs_y[31:0]};
        else return {(state.committed ? 32'hC3A5_5A3C : 32'h0), state.count[31:0]};
        return {{32{value[31]}}, value[31:0]};
    endfunction

endpackage
