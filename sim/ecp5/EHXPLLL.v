// Behavioural model of the ECP5 EHXPLLL for project simulation
`timescale 1ps/1fs

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP = 1'b0,
    output reg  CLKOS = 1'b0,
    output reg  CLKOS2 = 1'b0,
    output reg  CLKOS3 = 1'b0,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The model locks after a random time once the reference has run for a
    // few cycles. Once locked, CLKOP rises on every reference edge, as CLKOP
    // feedback makes it, and the VCO is re-anchored to each edge so that it
    // follows a drifting reference. All outputs of one PLL keep their exact
    // VCO-tick relation; two PLLs have no fixed relation. On a reference loss
    // LOCK drops and the outputs run on at the last frequency. Plusargs:
    // +seed=N, +pll_lock_min_ns=N, +pll_lock_max_ns=N.

    localparam HALF_TICKS_PER_REFERENCE = 2 * CLKFB_DIV * CLKOP_DIV;

    integer seed;
    integer base;
    integer k;
    reg [8*256-1:0] path;
    real    lock_min_ns;
    real    lock_max_ns;
    integer plusarg_value;

    initial begin
        $sformat(path, "%m");
        seed = 32'h811c9dc5;
        for (k = 0; k < 256; k = k + 1)
            seed = (seed ^ {24'd0, path[8*k +: 8]}) * 32'h01000193;
        if ($value$plusargs("seed=%d", base))
            seed = seed ^ (base * 32'h9e3779b9);
        for (k = 0; k < 4; k = k + 1)
            base = $random(seed);
        lock_min_ns = 5000.0;
        lock_max_ns = 25000.0;
        if ($value$plusargs("pll_lock_min_ns=%d", plusarg_value))
            lock_min_ns = plusarg_value;
        if ($value$plusargs("pll_lock_max_ns=%d", plusarg_value))
            lock_max_ns = plusarg_value;

        if (FEEDBK_PATH != "CLKOP" || CLKI_DIV != 1) begin
            $display("ERROR: %m: EHXPLLL model supports FEEDBK_PATH CLKOP with CLKI_DIV 1 only");
            $finish;
        end
        if (CLKOP_FPHASE != 0 || CLKOS_FPHASE != 0 || CLKOS2_FPHASE != 0 || CLKOS3_FPHASE != 0) begin
            $display("ERROR: %m: EHXPLLL model supports FPHASE 0 only");
            $finish;
        end
    end

    function real uniform;
        input integer unused;
        begin
            uniform = ($random(seed) & 32'h7fffffff) / 2147483648.0;
        end
    endfunction

    // Reference watch
    real    last_ref_edge = -1.0;
    real    ref_period = 0.0;
    integer ref_edges = 0;

    function reference_present;
        input integer unused;
        begin
            reference_present = (ref_edges >= 4) && ($realtime - last_ref_edge < 2.5 * ref_period);
        end
    endfunction

    // Lock control
    reg        locked = 1'b0;
    reg        vco_on = 1'b0;
    integer    vco_epoch = 0;
    real       half_tick = 1000.0;
    real       anchor_time = 0.0;
    reg [63:0] anchor_count = 64'd0;
    real       wait_time;

    initial begin
        forever begin
            locked = 1'b0;
            wait (ref_edges >= 4 && RST === 1'b0);
            wait_time = (lock_min_ns + uniform(0) * (lock_max_ns - lock_min_ns)) * 1000.0;
            #(wait_time);
            if (reference_present(0) && RST === 1'b0) begin
                half_tick = ref_period / HALF_TICKS_PER_REFERENCE;
                anchor_time = last_ref_edge + ref_period * $ceil(($realtime - last_ref_edge) / ref_period);
                anchor_count = 64'd0;
                vco_epoch = vco_epoch + 1;
                vco_on = 1'b1;
                locked = 1'b1;
                while (reference_present(0) && RST === 1'b0)
                    #(ref_period / 2.0);
            end
            if (RST !== 1'b0)
                vco_on = 1'b0;
            ref_edges = 0;
        end
    end

    // A reference edge moves the anchor to itself, counted in whole reference
    // periods from the last one, so a missed edge costs no VCO ticks.
    always @(posedge CLKI) begin
        if (last_ref_edge >= 0.0)
            ref_period = $realtime - last_ref_edge;
        last_ref_edge = $realtime;
        if (ref_edges < 1000)
            ref_edges = ref_edges + 1;
        if (locked && $realtime > anchor_time + half_tick) begin
            anchor_count = anchor_count + HALF_TICKS_PER_REFERENCE *
                           $rtoi(($realtime - anchor_time) / (half_tick * HALF_TICKS_PER_REFERENCE) + 0.5);
            anchor_time = $realtime;
            half_tick = ref_period / HALF_TICKS_PER_REFERENCE;
        end
    end

    // VCO and output dividers, counted in half VCO ticks. The loop wakes only
    // at the next output change.
    integer    epoch_seen = 0;
    reg [63:0] half_count = 64'd0;
    reg [63:0] upcoming;
    reg [63:0] candidate;
    real       next_time;

    function divided;
        input [63:0] count;
        input integer divide;
        input integer cphase;
        integer      offset;
        reg   [63:0] period;
        begin
            offset = 2 * (cphase - (divide - 1));
            offset = ((offset % (2 * divide)) + 2 * divide) % (2 * divide);
            period = 2 * divide;
            divided = ((count + period - offset) % period) < divide;
        end
    endfunction

    function [63:0] next_change;
        input [63:0] count;
        input integer divide;
        input integer cphase;
        input enabled;
        integer      offset;
        reg   [63:0] step;
        begin
            offset = 2 * (cphase - (divide - 1));
            offset = ((offset % divide) + divide) % divide;
            step = (count + divide - offset) % divide;
            next_change = enabled ? count + (step == 0 ? divide : divide - step) : 64'hffffffffffffffff;
        end
    endfunction

    function real count_time;
        input [63:0] count;
        begin
            count_time = anchor_time + (1.0 * count - 1.0 * anchor_count) * half_tick;
        end
    endfunction

    always begin
        wait (vco_on);
        if (epoch_seen != vco_epoch) begin
            epoch_seen = vco_epoch;
            half_count = 64'd0;
        end

        // The anchor can move while we wait, so the wait is taken again.
        next_time = count_time(half_count);
        while (vco_on && epoch_seen == vco_epoch && next_time > $realtime + 0.001) begin
            #(next_time - $realtime);
            next_time = count_time(half_count);
        end

        if (vco_on && epoch_seen == vco_epoch) begin
            CLKOP  = (CLKOP_ENABLE  == "ENABLED") && divided(half_count, CLKOP_DIV,  CLKOP_CPHASE);
            CLKOS  = (CLKOS_ENABLE  == "ENABLED") && divided(half_count, CLKOS_DIV,  CLKOS_CPHASE);
            CLKOS2 = (CLKOS2_ENABLE == "ENABLED") && divided(half_count, CLKOS2_DIV, CLKOS2_CPHASE);
            CLKOS3 = (CLKOS3_ENABLE == "ENABLED") && divided(half_count, CLKOS3_DIV, CLKOS3_CPHASE);

            upcoming = next_change(half_count, CLKOP_DIV, CLKOP_CPHASE, CLKOP_ENABLE == "ENABLED");
            candidate = next_change(half_count, CLKOS_DIV, CLKOS_CPHASE, CLKOS_ENABLE == "ENABLED");
            if (candidate < upcoming)
                upcoming = candidate;
            candidate = next_change(half_count, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_ENABLE == "ENABLED");
            if (candidate < upcoming)
                upcoming = candidate;
            candidate = next_change(half_count, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_ENABLE == "ENABLED");
            if (candidate < upcoming)
                upcoming = candidate;
            half_count = upcoming;
        end

        if (!vco_on) begin
            CLKOP  = 1'b0;
            CLKOS  = 1'b0;
            CLKOS2 = 1'b0;
            CLKOS3 = 1'b0;
        end
    end

    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule
