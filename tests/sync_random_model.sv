`timescale 1ns / 1ps

module pfs_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] delayed;
    logic [WIDTH-1:0] arrived;
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] fresh = '0;
    logic [WIDTH-1:0] owed = '0;
    logic [WIDTH-1:0] missed;
    logic [WIDTH-1:0] held [$];
    logic [WIDTH-1:0] held_before [$];
    logic             stage1_mixed;
    logic             out_mixed;
    realtime          changed [WIDTH];
    int unsigned      state;
    string            path;
    string            trace;
    string            window_text;
    bit               any_change;
    bit               exact;
    real              window_ns;
    real              delay_ns;
    int               late_bits;
    int               late_edges;
    int               mixed_edges;

    // settings
    // +sync_window_ns=any counts every change since the previous edge; a number counts only changes
    // within that many ns before the edge. +sync_delay_ns delays the input of every instance whose
    // path contains +sync_delay_path, an instance whose path contains +sync_exact_path never resolves
    // late, and +sync_trace=NAME prints each mixed sample of such instances
    initial begin
        int    seed;
        string delay_path;
        string exact_path;

        path = $sformatf("%m");
        if (!$value$plusargs("sync_window_ns=%s", window_text)) $fatal(1, "%s: no +sync_window_ns", path);
        any_change = window_text == "any";
        if (!any_change && $sscanf(window_text, "%f", window_ns) != 1) $fatal(1, "%s: bad +sync_window_ns=%s", path, window_text);
        if (!$value$plusargs("sync_seed=%d", seed)) $fatal(1, "%s: no +sync_seed", path);
        if (!$value$plusargs("sync_trace=%s", trace)) trace = "";
        exact = $value$plusargs("sync_exact_path=%s", exact_path) && contains(path, exact_path);

        delay_ns = 0.0;
        if ($value$plusargs("sync_delay_path=%s", delay_path) && contains(path, delay_path))
            if (!$value$plusargs("sync_delay_ns=%f", delay_ns)) $fatal(1, "%s: no +sync_delay_ns", path);

        // generator state from the seed and the instance path (FNV-1a), never zero
        state = 32'h811c9dc5 ^ seed;
        for (int i = 0; i < path.len(); i++) state = (state ^ path[i]) * 32'h01000193;
        if (state == 0) state = 1;
    end

    function automatic bit contains(string text, string part);
        if (part.len() == 0) return 1'b0;
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
        return 1'b0;
    endfunction

    // xorshift32
    function automatic bit coin();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[31];
    endfunction

    // input as it reaches the first stage
    always @(async_in) delayed <= #(delay_ns) async_in;

    assign arrived = delay_ns > 0.0 ? delayed : async_in;

    always @(arrived) begin
        for (int i = 0; i < WIDTH; i++) begin
            if (arrived[i] !== previous[i]) begin
                changed[i] = $realtime;
                fresh[i] = 1'b1;
            end
        end
        previous = arrived;
        held.push_back(arrived);
    end

    // first stage
    // a bit whose input changed inside the window keeps its old value at this edge on a coin toss, and
    // takes the value that it missed at the next edge even if the input has moved on since. A late bit
    // is thus resolved a cycle late and never loses a level that was held for a whole period, which a
    // synchronizer whose aperture is shorter than a period cannot do either
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= '0;
            sync_out <= '0;
            stage1_mixed <= 1'b0;
            out_mixed <= 1'b0;
            fresh = '0;
            owed = '0;
        end else begin
            logic [WIDTH-1:0] next;
            logic [WIDTH-1:0] late;
            bit               mixed;

            next = arrived;
            late = '0;
            for (int i = 0; i < WIDTH; i++) begin
                if (owed[i]) begin
                    next[i] = missed[i];
                end else if (!exact && fresh[i] && arrived[i] !== stage1[i] && (any_change || $realtime - changed[i] <= window_ns) && coin()) begin
                    next[i] = stage1[i];
                    late[i] = 1'b1;
                end
            end
            fresh = '0;
            owed = late;
            missed = arrived;

            // a mixed sample is a value that the input did not hold over the last two periods
            mixed = next !== stage1;
            foreach (held[k]) if (next === held[k]) mixed = 1'b0;
            foreach (held_before[k]) if (next === held_before[k]) mixed = 1'b0;
            held_before = held;
            held = '{arrived};

            if (late != '0) begin
                late_bits += $countones(late);
                late_edges++;
            end
            if (mixed) begin
                mixed_edges++;
                if (contains(path, trace))
                    $display("%0.1f ns sync: %s mixed sample %b of %b from %b", $realtime, path, next, arrived, stage1);
            end

            stage1 <= next;
            stage1_mixed <= mixed;
            sync_out <= stage1;
            out_mixed <= stage1_mixed;
        end
    end

    final begin
        if (late_edges > 0)
            $display("sync: %s late %0d bits at %0d edges, %0d mixed", path, late_bits, late_edges, mixed_edges);
    end

endmodule
