package pfs_ref_pkg;

    localparam real PI = 3.14159265358979323846;
    localparam int MAX_CHANNELS = 16;
    localparam int ACCUMULATOR_WORDS = 1024;

    typedef int channel_vector_t[MAX_CHANNELS];
    typedef longint stokes_vector_t[4];

    typedef struct packed {
        logic [63:0] phase;
        logic [63:0] diff1;
        logic [63:0] diff2;
        logic [63:0] diff3;
    } predictor_t;

    // integer helpers

    function automatic longint saturate(input longint value, input int width);
        longint high;
        longint low;
        high = (64'sd1 <<< (width - 1)) - 1;
        low = -(64'sd1 <<< (width - 1));
        if (value > high) return high;
        if (value < low) return low;
        return value;
    endfunction

    function automatic longint round_half_away(input real value);
        if (value >= 0.0) return longint'($floor(value + 0.5));
        return -longint'($floor(-value + 0.5));
    endfunction

    function automatic int log2_int(input int value);
        int result;
        result = 0;
        while ((1 << (result + 1)) <= value) result++;
        return result;
    endfunction

    function automatic int bit_reverse(input int value, input int bits);
        int result;
        result = 0;
        for (int k = 0; k < bits; k++) begin
            result = (result << 1) | ((value >> k) & 1);
        end
        return result;
    endfunction

    // filter bank

    function automatic real prototype_value(input int channels, input int n);
        int taps;
        real window;
        real x;
        taps = 4 * channels;
        window = 0.54 - 0.46 * $cos(2.0 * PI * n / (taps - 1));
        x = (n - (taps - 1) / 2.0) / channels;
        return window * ($sin(PI * x) / (PI * x));
    endfunction

    function automatic int filter_tap(input int channels, input int n);
        int taps;
        real peak;
        real g;
        taps = 4 * channels;
        peak = 0.0;
        for (int k = 0; k < taps; k++) begin
            g = prototype_value(channels, k);
            if (g > peak) peak = g;
        end
        return int'(round_half_away(2047.0 * prototype_value(channels, n) / peak));
    endfunction

    // one tap of one polarization, I or Q alike: history[t] is the value of block m - t
    function automatic int filter_output(input int channels, input int n, input int history[4],
                                         input int taps[4 * MAX_CHANNELS]);
        longint sum;
        sum = 0;
        for (int t = 0; t < 4; t++) begin
            sum += longint'(taps[(3 - t) * channels + n]) * longint'(history[t]);
        end
        return int'(saturate(sum >>> 8, 12));
    endfunction

    // fft

    function automatic void twiddle(input int e, input int size, output int wr, output int wi);
        real angle;
        angle = 2.0 * PI * e / size;
        wr = int'(round_half_away(16384.0 * $cos(angle)));
        wi = int'(round_half_away(-16384.0 * $sin(angle)));
    endfunction

    // the -j product is exact and may reach 32768, so every value is held in an int
    function automatic void butterfly(input int channels, input int size, input int span, input int shift,
                                      input bit rotate, inout channel_vector_t re, inout channel_vector_t im);
        channel_vector_t in_re;
        channel_vector_t in_im;
        channel_vector_t out_re;
        channel_vector_t out_im;
        int swap;
        in_re = re;
        in_im = im;
        out_re = re;
        out_im = im;
        for (int base = 0; base < channels; base += size) begin
            if (rotate) begin
                for (int j = 3 * size / 4; j < size; j++) begin
                    swap = in_re[base + j];
                    in_re[base + j] = in_im[base + j];
                    in_im[base + j] = -swap;
                end
            end
            for (int j = 0; j < size; j++) begin
                if (((j / span) % 2) == 0) begin
                    out_re[base + j] = int'(saturate((longint'(in_re[base + j]) + in_re[base + j + span]) >>> shift, 16));
                    out_im[base + j] = int'(saturate((longint'(in_im[base + j]) + in_im[base + j + span]) >>> shift, 16));
                    out_re[base + j + span] = int'(saturate((longint'(in_re[base + j]) - in_re[base + j + span]) >>> shift, 16));
                    out_im[base + j + span] = int'(saturate((longint'(in_im[base + j]) - in_im[base + j + span]) >>> shift, 16));
                end
            end
        end
        re = out_re;
        im = out_im;
    endfunction

    function automatic void rotate_group(input int channels, input int size, inout channel_vector_t re,
                                         inout channel_vector_t im);
        int quarter;
        int q;
        int r;
        int wr;
        int wi;
        int bitrev2[4];
        longint ar;
        longint ai;
        bitrev2 = '{0, 2, 1, 3};
        quarter = size / 4;
        for (int position = 0; position < channels; position++) begin
            q = (position % size) / quarter;
            r = (position % size) % quarter;
            twiddle(r * bitrev2[q], size, wr, wi);
            ar = re[position];
            ai = im[position];
            re[position] = int'(saturate((ar * wr - ai * wi) >>> 14, 16));
            im[position] = int'(saturate((ar * wi + ai * wr) >>> 14, 16));
        end
    endfunction

    function automatic void fft(input int channels, input int fft_shift, inout channel_vector_t re,
                                inout channel_vector_t im);
        int stages;
        int size;
        int shift;
        stages = log2_int(channels);
        size = channels;
        for (int stage = 0; stage < stages; stage++) begin
            shift = (fft_shift >> stage) & 1;
            if ((stage % 2) == 0) begin
                butterfly(channels, size, size / 2, shift, 1'b0, re, im);
            end else begin
                butterfly(channels, size, size / 4, shift, 1'b1, re, im);
                if (stage < stages - 1) rotate_group(channels, size, re, im);
                size = size / 4;
            end
        end
    endfunction

    // detector

    function automatic void detect(input int xr, input int xi, input int yr, input int yi, input int det_shift,
                                   output stokes_vector_t stokes);
        longint a;
        longint b;
        longint c;
        longint d;
        longint value[4];
        a = xr;
        b = xi;
        c = yr;
        d = yi;
        value[0] = a * a + b * b + c * c + d * d;
        value[1] = a * a + b * b - c * c - d * d;
        value[2] = 2 * (a * c + b * d);
        value[3] = 2 * (b * c - a * d);
        for (int s = 0; s < 4; s++) stokes[s] = saturate(value[s] >>> det_shift, 24);
    endfunction

    // the side of the w-bit range that a value lies beyond: 1 above it, -1 below it, 0 inside
    function automatic int clamp_side(input longint value, input int width);
        if (value > (64'sd1 <<< (width - 1)) - 1) return 1;
        if (value < -(64'sd1 <<< (width - 1))) return -1;
        return 0;
    endfunction

    // sat_24 of each Stokes value after the shift, as clamp_side gives it
    function automatic void detect_sides(input int xr, input int xi, input int yr, input int yi, input int det_shift,
                                         output int sides[4]);
        longint a;
        longint b;
        longint c;
        longint d;
        longint value[4];
        a = xr;
        b = xi;
        c = yr;
        d = yi;
        value[0] = a * a + b * b + c * c + d * d;
        value[1] = a * a + b * b - c * c - d * d;
        value[2] = 2 * (a * c + b * d);
        value[3] = 2 * (b * c - a * d);
        for (int s = 0; s < 4; s++) sides[s] = clamp_side(value[s] >>> det_shift, 24);
    endfunction

    // predictor

    function automatic predictor_t predictor_step(input predictor_t state);
        predictor_t next;
        longint diff1;
        longint diff2;
        longint diff3;
        longint step1;
        longint step2;
        longint step3;
        diff1 = state.diff1;
        diff2 = state.diff2;
        diff3 = state.diff3;
        step1 = diff1 >>> 8;
        step2 = diff2 >>> 24;
        step3 = diff3 >>> 32;
        next.phase = state.phase + step1;
        next.diff1 = state.diff1 + step2;
        next.diff2 = state.diff2 + step3;
        next.diff3 = state.diff3;
        return next;
    endfunction

    function automatic int phase_bin(input logic [63:0] phase, input logic [31:0] offset, input int channels);
        logic [31:0] difference;
        int bits;
        bits = log2_int(ACCUMULATOR_WORDS / channels);
        difference = phase[63:32] - offset;
        return int'(difference >> (32 - bits));
    endfunction

    // fold

    function automatic longint fold_add(input longint word, input longint value);
        return saturate(word + value, 32);
    endfunction

endpackage
