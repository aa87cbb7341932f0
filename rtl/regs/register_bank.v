// Register bank in clk_sys
//
// The bank holds every configuration register, decides refusals, and answers
// host reads from its own flops, from the status RAM that clk_core fills, or
// through the window into clk_core. Fields used in other domains leave as
// held copies: the shadow copy on request at sample 13,168, and the other
// fields as bundles that the crossings resend continuously.

module register_bank (
    input  wire         clk_sys,
    input  wire         rst_sys,

    // host SPI
    input  wire         write_valid,
    input  wire [13:0]  write_address,
    input  wire [31:0]  write_data,
    input  wire         read_valid,
    input  wire [13:0]  read_address,
    input  wire [13:0]  address_next,
    output reg          read_done,
    output reg  [31:0]  read_data,
    input  wire         transfer_error,

    // mute request levels
    output reg          config_missing,
    output reg          mute_forced,

    // shadow copy
    input  wire         shadow_request,
    output reg          shadow_send,
    output reg  [144:0] shadow_copy,

    // continuously mirrored fields
    output wire [83:0]  immediate_fields,
    output wire [14:0]  rx_fields,
    output wire [111:0] mac_fields,
    output wire         status_enable,
    output wire         phy_reset_n,

    // calibration request
    output reg          calibration_write,
    input  wire         calibration_busy,

    // soft resets, one toggle per write
    output reg  [4:0]   reset_toggle,

    // MDIO
    output reg          mdio_start,
    output wire [26:0]  mdio_command,
    input  wire         mdio_busy,
    input  wire [15:0]  mdio_read_data,
    input  wire         mdio_read_valid,

    // window into clk_core
    input  wire         core_in_reset,
    output reg          window_send,
    output reg  [44:0]  window_request,
    input  wire         window_busy,
    output reg          window_abort,
    input  wire         window_response_valid,
    input  wire [31:0]  window_response,
    input  wire         window_write_toggle,

    // status RAM and snapshot switch
    input  wire         snapshot_valid,
    input  wire         snapshot_bank,
    output reg  [7:0]   status_address,
    input  wire [31:0]  status_word,

    // clk_osc status mirror
    input  wire         clock_valid,
    input  wire [18:0]  clock_fields,

    // events and the clk_sys part of MUTE_STATUS
    input  wire         status_frame_sent,
    output wire [2:0]   mute_low_bits,

    output reg          host_irq_n
);

    // register addresses, byte address bits 15:2
    localparam [13:0] ADDRESS_CONTROL            = 14'h0002;
    localparam [13:0] ADDRESS_USERS              = 14'h0003;
    localparam [13:0] ADDRESS_BETA               = 14'h0004;
    localparam [13:0] ADDRESS_PIVOT_FLOOR        = 14'h0005;
    localparam [13:0] ADDRESS_FFT_SCALE          = 14'h0006;
    localparam [13:0] ADDRESS_BEAM_SELECT        = 14'h0007;
    localparam [13:0] ADDRESS_PN_CONTROL         = 14'h000C;
    localparam [13:0] ADDRESS_CALIBRATION        = 14'h000D;
    localparam [13:0] ADDRESS_COUPLING_THRESHOLD = 14'h000E;
    localparam [13:0] ADDRESS_PPS_CONTROL        = 14'h000F;
    localparam [13:0] ADDRESS_PPS_OFFSET         = 14'h0010;
    localparam [13:0] ADDRESS_RX_CONTROL         = 14'h0011;
    localparam [13:0] ADDRESS_FH_CONTROL         = 14'h0012;
    localparam [13:0] ADDRESS_FH_MAC_HIGH        = 14'h0013;
    localparam [13:0] ADDRESS_FH_MAC_LOW         = 14'h0014;
    localparam [13:0] ADDRESS_FH_PEER_HIGH       = 14'h0015;
    localparam [13:0] ADDRESS_FH_PEER_LOW        = 14'h0016;
    localparam [13:0] ADDRESS_FH_ETHERTYPE       = 14'h0017;
    localparam [13:0] ADDRESS_MDIO_COMMAND       = 14'h0018;
    localparam [13:0] ADDRESS_CLOCK_STATUS       = 14'h0040;
    localparam [13:0] ADDRESS_MUTE_STATUS        = 14'h0041;
    localparam [13:0] ADDRESS_ACCESS_ERRORS      = 14'h0066;
    localparam [13:0] ADDRESS_REFUSED_WRITES     = 14'h0067;
    localparam [13:0] ADDRESS_STATUS_FRAMES_SENT = 14'h0068;
    localparam [13:0] ADDRESS_IRQ_STATUS         = 14'h00C0;
    localparam [13:0] ADDRESS_IRQ_ENABLE         = 14'h00C1;

    localparam [31:0] ID_VALUE      = 32'h424D494D;
    localparam [31:0] VERSION_VALUE = 32'h00010000;

    // Words 120 to 122 of each RAM bank hold the interrupt event flags and
    // word 123 the shadowed beam select. The host map does not reach them.
    localparam [6:0] INDEX_IRQ_LOW = 7'd120;

    // 1 us at 125 MHz, the time for an immediate effect
    localparam [6:0] RESET_BUSY_CYCLES = 7'd125;

    localparam IRQ_PLL_UNLOCK    = 9;
    localparam IRQ_WRITE_REFUSED = 10;

    // configuration registers
    reg        config_valid;
    reg        mute_force;
    reg        shadow_hold;
    reg [3:0]  active_mask;
    reg [7:0]  modulation;
    reg [15:0] beta;
    reg [15:0] pivot_floor;
    reg [10:0] fft_mask;
    reg [10:0] ifft_mask;
    reg [1:0]  data_set;
    reg [1:0]  broadcast_set;
    reg [1:0]  calibration_set;
    reg [9:0]  beam_length [0:3];
    reg [7:0]  tx_scale [0:3];
    reg [7:0]  pn_chain_mask;
    reg [8:0]  pn_amplitude;
    reg [2:0]  ref_chain;
    reg [8:0]  cal_amplitude;
    reg [31:0] coupling_threshold;
    reg [3:0]  pps_window;
    reg [18:0] pps_offset;
    reg [3:0]  word_cut0;
    reg [3:0]  word_cut1;
    reg [6:0]  eye_min;
    reg        status_enable_bit;
    reg        phy_reset_bit;
    reg [47:0] own_mac;
    reg [47:0] peer_mac;
    reg [15:0] ethertype;
    reg [15:0] mdio_write_data;
    reg [4:0]  mdio_register;
    reg [4:0]  mdio_phy;
    reg        mdio_read;
    reg [15:0] mdio_result;
    reg        mdio_result_valid;
    reg [11:0] irq_status;
    reg [11:0] irq_enable;
    reg [31:0] access_errors;
    reg [31:0] refused_writes;
    reg [31:0] status_frames_sent;
    reg [4:0]  reset_busy;
    reg [6:0]  reset_timer;

    // host_irq_n drives a pin before clk_sys runs.
    // verilator lint_off PROCASSINIT
    initial host_irq_n = 1'b1;
    // The mute level is set at once by rst_sys, so that it reaches clk_core
    // even when clk_sys has stopped, and takes its power-up value from the
    // configuration.
    initial config_missing = 1'b1;
    // verilator lint_on PROCASSINIT

    assign immediate_fields = {pps_offset, pps_window, coupling_threshold, cal_amplitude, ref_chain,
                               pn_amplitude, pn_chain_mask};
    assign rx_fields = {eye_min, word_cut1, word_cut0};
    assign mac_fields = {ethertype, peer_mac, own_mac};
    assign status_enable = status_enable_bit;
    assign phy_reset_n = !(rst_sys || phy_reset_bit);
    assign mdio_command = {mdio_read, mdio_phy, mdio_register, mdio_write_data};

    wire [144:0] shadow_fields = {tx_scale[3], tx_scale[2], tx_scale[1], tx_scale[0],
                                  beam_length[3], beam_length[2], beam_length[1], beam_length[0],
                                  calibration_set, broadcast_set, data_set,
                                  ifft_mask, fft_mask, pivot_floor, beta, modulation, active_mask, 1'b0};

    // Beam sets in use: named by BEAM_SELECT, by the copy last sent to clk_core
    // or by the shadow copy that clk_core reports.
    reg [5:0] sent_select;
    reg [5:0] core_select;

    function [3:0] named_sets;
        input [5:0] select;
        begin
            named_sets = 4'd0;
            named_sets[select[1:0]] = 1'b1;
            named_sets[select[3:2]] = 1'b1;
            named_sets[select[5:4]] = 1'b1;
        end
    endfunction

    wire [5:0] current_select = {calibration_set, broadcast_set, data_set};
    reg  [3:0] sets_in_use;

    // One cycle late, which no pair of SPI writes can notice.
    always @(posedge clk_sys)
        sets_in_use <= named_sets(current_select) | named_sets(sent_select) | named_sets(core_select);

    // address classes
    // The word of a write stands still in the SPI slave from its last bit,
    // many cycles before write_valid, so its address decodes are registered.
    reg write_configuration;
    reg write_beam_memory;
    reg write_irq_enable_address;
    reg write_irq_status_address;

    always @(posedge clk_sys) begin
        write_configuration <= write_address[13:5] == 9'd0;
        write_beam_memory <= write_address[13:9] == 5'b00010;
        write_irq_enable_address <= write_address == ADDRESS_IRQ_ENABLE;
        write_irq_status_address <= write_address == ADDRESS_IRQ_STATUS;
    end

    // The class of a read is decoded from the word address that the SPI
    // slave is collecting, which stands still for many cycles before the
    // slave takes it into read_address with read_valid.
    reg read_beam_memory;
    reg read_table;
    reg read_ram_status;

    always @(posedge clk_sys) begin
        read_beam_memory <= address_next[13:9] == 5'b00010;
        read_table <= address_next[13:9] >= 5'b00100 && address_next <= 14'h0E3F;
        read_ram_status <= (address_next >= 14'h0041 && address_next <= 14'h004B)
                           || (address_next >= 14'h0050 && address_next <= 14'h0065)
                           || (address_next >= 14'h0080 && address_next <= 14'h0091);
    end

    // The address class of a read is registered, and the read goes on from
    // the cycle after the SPI slave asks.
    reg read_request;
    reg read_window_request;
    reg read_ram_request;
    reg read_register_request;

    always @(posedge clk_sys) begin
        read_request <= read_valid && !rst_sys;
        read_window_request <= read_valid && (read_beam_memory || read_table) && !rst_sys;
        read_ram_request <= read_valid && read_ram_status && !rst_sys;
        read_register_request <= read_valid && !read_ram_status && !read_beam_memory && !read_table && !rst_sys;
    end

    // write checks
    // The parts that depend on the written word alone are registered with
    // the address decodes. Only the sets in use and BUSY are taken live.
    reg refuse_users;
    reg refuse_length;
    reg check_length_set;
    reg refuse_pps;
    reg refuse_rx;
    reg check_mdio;

    always @(posedge clk_sys) begin
        refuse_users <= write_address == ADDRESS_USERS
                        && (write_data[9:8] == 2'd3 || write_data[11:10] == 2'd3
                            || write_data[13:12] == 2'd3 || write_data[15:14] == 2'd3);
        check_length_set <= write_address[13:2] == 12'd2;
        refuse_length <= write_data[9:0] == 10'd0 || write_data[9:0] > 10'd512;
        refuse_pps <= (write_address == ADDRESS_PPS_CONTROL && write_data[3:0] == 4'd0)
                      || (write_address == ADDRESS_PPS_OFFSET && write_data[18:0] >= 19'd307200);
        refuse_rx <= write_address == ADDRESS_RX_CONTROL
                     && (write_data[3:0] < 4'd3 || write_data[3:0] > 4'd9
                         || write_data[11:8] < 4'd3 || write_data[11:8] > 4'd9);
        check_mdio <= write_address == ADDRESS_MDIO_COMMAND;
    end

    wire write_refused = refuse_users || refuse_pps || refuse_rx
                         || (check_length_set && (refuse_length || sets_in_use[write_address[1:0]]))
                         || (check_mdio && mdio_busy)
                         || (write_beam_memory && sets_in_use[write_address[8:7]]);

    // A write is decided in the cycle after the SPI slave hands it over and
    // applied in the next, to keep the decode off the register enables.
    reg        staged_valid;
    reg [11:0] staged_address;
    reg [31:0] staged_data;
    reg        staged_refused;
    reg        staged_beam_memory;
    reg [31:0] write_select;
    reg        write_irq_enable;
    reg        clear_irq;

    always @(posedge clk_sys) begin
        staged_valid <= write_valid && !rst_sys;
        staged_address <= write_address[11:0];
        staged_data <= write_data;
        staged_refused <= write_refused;
        staged_beam_memory <= write_beam_memory;
        write_select <= 32'd0;
        if (write_valid && write_configuration && !rst_sys)
            write_select[write_address[4:0]] <= 1'b1;
        write_irq_enable <= write_valid && write_irq_enable_address && !rst_sys;
        clear_irq <= write_valid && write_irq_status_address && !rst_sys;
    end

    // The TX_SCALE fields sit beside their shadow group, away from the other
    // host registers, so each takes a write enable of its own that already
    // holds the refusal.
    reg [3:0] scale_write;

    (* keep *)
    always @(posedge clk_sys)
        scale_write <= (write_valid && write_configuration && !write_refused && !rst_sys
                        && write_address[4:2] == 3'd2) ? (4'd1 << write_address[1:0]) : 4'd0;

    always @(posedge clk_sys)
        if (rst_sys) begin
            tx_scale[0] <= 8'd0;
            tx_scale[1] <= 8'd0;
            tx_scale[2] <= 8'd0;
            tx_scale[3] <= 8'd0;
        end else begin
            if (scale_write[0])
                tx_scale[0] <= staged_data[23:16];
            if (scale_write[1])
                tx_scale[1] <= staged_data[23:16];
            if (scale_write[2])
                tx_scale[2] <= staged_data[23:16];
            if (scale_write[3])
                tx_scale[3] <= staged_data[23:16];
        end

    // window accesses
    // One access is outstanding at a time. A host read that the SPI slave
    // has given up is still finished, but its answer is dropped.
    reg        window_waiting;
    reg        window_is_read;
    reg        window_read_wanted;
    reg        window_read_queued;
    reg [11:0] window_read_index;
    reg        window_refusal;
    reg        window_error;

    // A write cut by a clk_core reset is judged by the landed toggle, which
    // clk_core flips in the cycle the beam memory takes a window write and
    // which no reset clears. The answer may be lost in the reset, the toggle
    // is not. After the reset is seen we wait DECIDE_CYCLES for a flip that
    // is still in the synchronizer, and only then count the write as refused.
    localparam [3:0] DECIDE_CYCLES = 4'd8;

    reg        window_deciding;
    reg [3:0]  decide_count;
    reg        window_landed;
    reg        landed_last;

    wire landed_edge = window_write_toggle != landed_last;
    wire window_free = !window_waiting && !window_deciding && !window_busy;

    always @(posedge clk_sys)
        landed_last <= window_write_toggle;

    always @(posedge clk_sys)
        if (rst_sys) begin
            window_send <= 1'b0;
            window_abort <= 1'b0;
            window_waiting <= 1'b0;
            window_is_read <= 1'b0;
            window_read_wanted <= 1'b0;
            window_read_queued <= 1'b0;
            window_refusal <= 1'b0;
            window_error <= 1'b0;
            window_deciding <= 1'b0;
            decide_count <= 4'd0;
            window_landed <= 1'b0;
        end else begin
            window_send <= 1'b0;
            window_abort <= 1'b0;
            window_refusal <= 1'b0;
            window_error <= 1'b0;

            if (landed_edge)
                window_landed <= 1'b1;

            // new host accesses
            if (read_window_request) begin
                window_read_wanted <= 1'b0;
                window_read_queued <= 1'b0;
                if (core_in_reset) begin
                    window_refusal <= 1'b1;
                end else begin
                    window_read_queued <= 1'b1;
                    window_read_index <= read_address[11:0];
                end
            end else if (read_request) begin
                window_read_wanted <= 1'b0;
                window_read_queued <= 1'b0;
            end

            if (staged_valid && staged_beam_memory && !staged_refused) begin
                if (core_in_reset || !window_free) begin
                    window_error <= 1'b1;
                end else begin
                    window_send <= 1'b1;
                    window_request <= {1'b1, staged_address[11:0], staged_data};
                    window_waiting <= 1'b1;
                    window_is_read <= 1'b0;
                    window_landed <= 1'b0;
                end
            end else if (window_read_queued && window_free && !core_in_reset) begin
                window_send <= 1'b1;
                window_request <= {1'b0, window_read_index, 32'd0};
                window_waiting <= 1'b1;
                window_is_read <= 1'b1;
                window_read_wanted <= 1'b1;
                window_read_queued <= 1'b0;
            end else if (window_read_queued && core_in_reset) begin
                window_read_queued <= 1'b0;
                window_refusal <= 1'b1;
            end

            // answers
            if (window_waiting && core_in_reset) begin
                window_abort <= 1'b1;
                window_waiting <= 1'b0;
                if (window_is_read && window_read_wanted) begin
                    window_read_wanted <= 1'b0;
                    window_refusal <= 1'b1;
                end else if (!window_is_read) begin
                    window_deciding <= 1'b1;
                    decide_count <= DECIDE_CYCLES;
                end
            end else if (window_waiting && window_response_valid) begin
                window_waiting <= 1'b0;
            end

            // verdict on a write cut by the reset
            if (window_deciding) begin
                decide_count <= decide_count - 4'd1;
                if (decide_count == 4'd0) begin
                    window_deciding <= 1'b0;
                    window_error <= !window_landed && !landed_edge;
                end
            end
        end

    wire window_read_answer = window_waiting && window_response_valid && !core_in_reset
                              && window_is_read && window_read_wanted;

    // status RAM port
    // After each snapshot switch the bank reads the interrupt flags and the
    // shadowed beam select from the new bank. That scan goes before host
    // reads, which have 800 ns to spare. A word comes out of the RAM two
    // cycles after its address.
    reg        have_snapshot;
    reg        read_bank;
    wire [31:0] status_held;
    reg        scan_held_valid;
    reg [1:0]  scan_held_word;
    reg [2:0]  scan_step;
    reg        scan_sent;
    reg [1:0]  scan_word;
    reg        scan_result_valid;
    reg [1:0]  scan_result_word;
    reg        ram_read_pending;
    reg [1:0]  ram_read_stage;
    reg        events_known;
    reg [11:0] core_irq_events;

    wire [6:0] ram_index = {read_address[7], read_address[5:0]};

    assign status_held = status_word;
    reg        read_is_mute;

    always @(posedge clk_sys)
        read_is_mute <= read_address == ADDRESS_MUTE_STATUS;

    always @(posedge clk_sys)
        if (rst_sys) begin
            have_snapshot <= 1'b0;
            read_bank <= 1'b0;
            scan_step <= 3'd4;
            scan_sent <= 1'b0;
            scan_result_valid <= 1'b0;
            scan_held_valid <= 1'b0;
            ram_read_pending <= 1'b0;
            ram_read_stage <= 2'd0;
            events_known <= 1'b0;
            core_irq_events <= 12'd0;
            core_select <= 6'd0;
        end else begin
            core_irq_events <= 12'd0;
            scan_sent <= 1'b0;
            scan_result_valid <= scan_sent;
            scan_result_word <= scan_word;
            scan_held_valid <= scan_result_valid;
            scan_held_word <= scan_result_word;

            if (snapshot_valid) begin
                have_snapshot <= 1'b1;
                read_bank <= snapshot_bank;
                scan_step <= 3'd0;
            end

            if (read_ram_request)
                ram_read_pending <= 1'b1;

            if (ram_read_stage != 2'd0)
                ram_read_stage <= ram_read_stage - 2'd1;

            // one RAM address a cycle, its word a cycle later
            if (!snapshot_valid && scan_step != 3'd4) begin
                status_address <= {read_bank, INDEX_IRQ_LOW + {4'd0, scan_step}};
                scan_sent <= 1'b1;
                scan_word <= scan_step[1:0];
                scan_step <= scan_step + 3'd1;
            end else if (ram_read_pending) begin
                status_address <= {read_bank, ram_index};
                ram_read_pending <= 1'b0;
                ram_read_stage <= 2'd3;
            end

            if (scan_held_valid) begin
                if (scan_held_word == 2'd3)
                    core_select <= status_held[5:0];
                if (scan_held_word == 2'd2)
                    events_known <= 1'b1;
                if (events_known)
                    case (scan_held_word)
                        2'd0:    core_irq_events <= {8'd0, status_held[3:0]};
                        2'd1:    core_irq_events <= {4'd0, status_held[3:0], 4'd0};
                        2'd2:    core_irq_events <= {status_held[3:0], 8'd0};
                        default: ;
                    endcase
            end
        end

    // clk_osc mirror
    reg  [17:0] clock_mirror;
    reg         unlock_event;

    always @(posedge clk_sys)
        if (rst_sys) begin
            clock_mirror <= 18'd0;
            unlock_event <= 1'b0;
        end else begin
            unlock_event <= clock_valid && clock_fields[17];
            if (clock_valid)
                clock_mirror <= {clock_fields[18], clock_fields[16:0]};
        end

    wire [31:0] clock_status = {10'd0, clock_mirror[16:15], 4'd0, clock_mirror[14:7], 1'b0,
                                clock_mirror[6:0]};
    wire        supervisor_mute = clock_mirror[17];

    assign mute_low_bits = {mute_force, !config_valid, supervisor_mute};

    // registers
    always @(posedge clk_sys)
        if (rst_sys) begin
            config_valid <= 1'b0;
            mute_force <= 1'b0;
            shadow_hold <= 1'b0;
            active_mask <= 4'd0;
            modulation <= 8'd0;
            beta <= 16'd0;
            pivot_floor <= 16'd0;
            fft_mask <= 11'h600;
            ifft_mask <= 11'h155;
            data_set <= 2'd0;
            broadcast_set <= 2'd1;
            calibration_set <= 2'd2;
            beam_length[0] <= 10'd512;
            beam_length[1] <= 10'd512;
            beam_length[2] <= 10'd512;
            beam_length[3] <= 10'd512;
            pn_chain_mask <= 8'hff;
            pn_amplitude <= 9'd256;
            ref_chain <= 3'd0;
            cal_amplitude <= 9'd256;
            coupling_threshold <= 32'd0;
            pps_window <= 4'd3;
            pps_offset <= 19'd0;
            word_cut0 <= 4'd6;
            word_cut1 <= 4'd6;
            eye_min <= 7'd24;
            status_enable_bit <= 1'b1;
            phy_reset_bit <= 1'b0;
            own_mac <= 48'h0200_0000_0001;
            peer_mac <= 48'hffff_ffff_ffff;
            ethertype <= 16'h88B5;
            mdio_write_data <= 16'd0;
            mdio_register <= 5'd0;
            mdio_phy <= 5'd0;
            mdio_read <= 1'b0;
            irq_enable <= 12'd0;
            mute_forced <= 1'b0;
            calibration_write <= 1'b0;
            mdio_start <= 1'b0;
            reset_toggle <= 5'd0;
            reset_busy <= 5'd0;
            reset_timer <= 7'd0;
        end else begin
            mute_forced <= mute_force;
            calibration_write <= 1'b0;
            mdio_start <= 1'b0;

            if (reset_timer != 7'd0)
                reset_timer <= reset_timer - 7'd1;
            else
                reset_busy <= 5'd0;

            // writes, one select flop per configuration word
            if (!staged_refused) begin
                if (write_select[ADDRESS_CONTROL[4:0]]) begin
                    config_valid <= staged_data[0];
                    mute_force <= staged_data[1];
                    shadow_hold <= staged_data[2];
                    calibration_write <= staged_data[4];
                    reset_toggle <= reset_toggle ^ staged_data[12:8];
                    if (staged_data[12:8] != 5'd0) begin
                        reset_busy <= reset_busy | staged_data[12:8];
                        reset_timer <= RESET_BUSY_CYCLES;
                    end
                end
                if (write_select[ADDRESS_USERS[4:0]]) begin
                    active_mask <= staged_data[3:0];
                    modulation <= staged_data[15:8];
                end
                if (write_select[ADDRESS_BETA[4:0]])
                    beta <= staged_data[15:0];
                if (write_select[ADDRESS_PIVOT_FLOOR[4:0]])
                    pivot_floor <= staged_data[15:0];
                if (write_select[ADDRESS_FFT_SCALE[4:0]]) begin
                    fft_mask <= staged_data[10:0];
                    ifft_mask <= staged_data[26:16];
                end
                if (write_select[ADDRESS_BEAM_SELECT[4:0]]) begin
                    data_set <= staged_data[1:0];
                    broadcast_set <= staged_data[5:4];
                    calibration_set <= staged_data[9:8];
                end
                if (write_select[8] || write_select[9] || write_select[10] || write_select[11]) begin
                    beam_length[staged_address[1:0]] <= staged_data[9:0];
                end
                if (write_select[ADDRESS_PN_CONTROL[4:0]]) begin
                    pn_chain_mask <= staged_data[7:0];
                    pn_amplitude <= staged_data[24:16];
                end
                if (write_select[ADDRESS_CALIBRATION[4:0]]) begin
                    ref_chain <= staged_data[2:0];
                    cal_amplitude <= staged_data[24:16];
                end
                if (write_select[ADDRESS_COUPLING_THRESHOLD[4:0]])
                    coupling_threshold <= staged_data;
                if (write_select[ADDRESS_PPS_CONTROL[4:0]])
                    pps_window <= staged_data[3:0];
                if (write_select[ADDRESS_PPS_OFFSET[4:0]])
                    pps_offset <= staged_data[18:0];
                if (write_select[ADDRESS_RX_CONTROL[4:0]]) begin
                    word_cut0 <= staged_data[3:0];
                    word_cut1 <= staged_data[11:8];
                    eye_min <= staged_data[22:16];
                end
                if (write_select[ADDRESS_FH_CONTROL[4:0]]) begin
                    status_enable_bit <= staged_data[0];
                    phy_reset_bit <= staged_data[1];
                end
                if (write_select[ADDRESS_FH_MAC_HIGH[4:0]])
                    own_mac[47:32] <= staged_data[15:0];
                if (write_select[ADDRESS_FH_MAC_LOW[4:0]])
                    own_mac[31:0] <= staged_data;
                if (write_select[ADDRESS_FH_PEER_HIGH[4:0]])
                    peer_mac[47:32] <= staged_data[15:0];
                if (write_select[ADDRESS_FH_PEER_LOW[4:0]])
                    peer_mac[31:0] <= staged_data;
                if (write_select[ADDRESS_FH_ETHERTYPE[4:0]])
                    ethertype <= staged_data[15:0];
                if (write_select[ADDRESS_MDIO_COMMAND[4:0]]) begin
                    mdio_write_data <= staged_data[15:0];
                    mdio_register <= staged_data[20:16];
                    mdio_phy <= staged_data[25:21];
                    mdio_read <= staged_data[30];
                    mdio_start <= staged_data[31];
                end
                if (write_irq_enable)
                    irq_enable <= staged_data[11:0];
            end
        end

    // mute request
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys)
            config_missing <= 1'b1;
        else
            config_missing <= !config_valid;
    /* verilator lint_on SYNCASYNCNET */

    // shadow copy
    // The copy is taken one cycle after the request, and it is sent in the
    // cycle after that. The request first sets a registered load enable for
    // each group of fields, so the enable nets start at registers and each
    // group's enable can sit beside the group. The groups follow the units
    // that take the fields in clk_core: the precoder's TX_SCALE, the beam and
    // set fields of the timing unit, the FFT masks, and the engine's and
    // mapper's fields with the hold flag.
    localparam SHADOW_GROUPS = 4;
    localparam [4*8-1:0] GROUP_LOW = {8'd113, 8'd67, 8'd45, 8'd0};
    localparam [4*8-1:0] GROUP_HIGH = {8'd144, 8'd112, 8'd66, 8'd44};

    reg shadow_mark;
    reg [SHADOW_GROUPS-1:0] shadow_load;

    always @(posedge clk_sys)
        if (rst_sys) begin
            shadow_mark <= 1'b0;
            shadow_send <= 1'b0;
            sent_select <= 6'd0;
        end else begin
            shadow_mark <= shadow_request && shadow_hold;
            shadow_send <= shadow_load[0] || shadow_mark;
            if (shadow_load[0])
                sent_select <= current_select;
        end

    genvar group;
    generate
        for (group = 0; group < SHADOW_GROUPS; group = group + 1) begin : shadow_group
            localparam LOW = GROUP_LOW[8 * group +: 8];
            localparam HIGH = GROUP_HIGH[8 * group +: 8];

            // keep stops synthesis from merging the enables into one register.
            (* keep *)
            always @(posedge clk_sys)
                if (rst_sys)
                    shadow_load[group] <= 1'b0;
                else
                    shadow_load[group] <= shadow_request && !shadow_hold;

            if (group == 0) begin : with_hold
                always @(posedge clk_sys)
                    if (shadow_load[0])
                        shadow_copy[HIGH:0] <= shadow_fields[HIGH:0];
                    else if (shadow_mark)
                        shadow_copy[0] <= 1'b1;
            end else begin : fields
                always @(posedge clk_sys)
                    if (shadow_load[group])
                        shadow_copy[HIGH:LOW] <= shadow_fields[HIGH:LOW];
            end
        end
    endgenerate

    // MDIO result
    always @(posedge clk_sys)
        if (rst_sys) begin
            mdio_result <= 16'd0;
            mdio_result_valid <= 1'b0;
        end else if (mdio_start) begin
            mdio_result_valid <= 1'b0;
        end else if (mdio_read_valid) begin
            mdio_result <= mdio_read_data;
            mdio_result_valid <= 1'b1;
        end

    // counters
    wire [1:0] access_increment = {1'b0, transfer_error} + {1'b0, window_refusal || window_error};

    always @(posedge clk_sys)
        if (rst_sys) begin
            access_errors <= 32'd0;
            refused_writes <= 32'd0;
            status_frames_sent <= 32'd0;
        end else begin
            access_errors <= access_errors + {30'd0, access_increment};
            if (staged_valid && staged_refused)
                refused_writes <= refused_writes + 32'd1;
            if (status_frame_sent)
                status_frames_sent <= status_frames_sent + 32'd1;
        end

    // interrupts
    wire [11:0] irq_clear = clear_irq ? staged_data[11:0] : 12'd0;
    reg  [11:0] irq_set;

    always @(*) begin
        irq_set = core_irq_events;
        irq_set[IRQ_PLL_UNLOCK] = irq_set[IRQ_PLL_UNLOCK] || unlock_event;
        irq_set[IRQ_WRITE_REFUSED] = irq_set[IRQ_WRITE_REFUSED] || (staged_valid && staged_refused);
    end

    always @(posedge clk_sys)
        if (rst_sys) begin
            irq_status <= 12'd0;
            host_irq_n <= 1'b1;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            host_irq_n <= (irq_status & irq_enable) == 12'd0;
        end

    // host reads
    // MUTE_STATUS takes its first three bits here and the rest from clk_core.
    // Until the first snapshot it shows the causes that hold after
    // configuration.
    wire [28:0] core_mute_bits = have_snapshot ? status_held[31:3] : 29'h18;
    wire [31:0] mute_status = {core_mute_bits, mute_low_bits};

    // configuration read copy
    // Words 0x00 to 0x1F are read from a LUT RAM that holds each word as its
    // register would read, written with every accepted write. After rst_sys
    // the reset values are written word by word in 32 cycles, long before an
    // SPI read can follow, because a read needs 24 host_sclk edges at 10 MHz
    // or less. CONTROL and MDIO_DATA are taken from their flops, and the BUSY
    // bit of MDIO_COMMAND from the MDIO engine.
    // reset values and defined bits of words 31 down to 0, as tables, so
    // that a word is one LUT lookup per bit
    localparam [1023:0] RESET_WORDS = {
        32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'h0000_0000,
        32'h0000_88B5, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_0001,
        32'h0000_0200, 32'h0000_0001, 32'h0018_0606, 32'h0000_0000,
        32'h0000_0003, 32'h0000_0000, 32'h0100_0000, 32'h0100_00FF,
        32'h0000_0200, 32'h0000_0200, 32'h0000_0200, 32'h0000_0200,
        32'h0000_0210, 32'h0155_0600, 32'h0000_0000, 32'h0000_0000,
        32'h0000_0000, 32'h0000_0000, VERSION_VALUE, ID_VALUE
    };
    localparam [1023:0] WRITE_MASKS = {
        32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'h43FF_FFFF,
        32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF,
        32'h0000_FFFF, 32'h0000_0003, 32'h007F_0F0F, 32'h0007_FFFF,
        32'h0000_000F, 32'hFFFF_FFFF, 32'h01FF_0007, 32'h01FF_00FF,
        32'h00FF_03FF, 32'h00FF_03FF, 32'h00FF_03FF, 32'h00FF_03FF,
        32'h0000_0333, 32'h07FF_07FF, 32'h0000_FFFF, 32'h0000_FFFF,
        32'h0000_FF0F, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
    };

    reg [31:0] configuration_copy [0:31];
    reg [4:0]  copy_index;
    reg        copy_filling;
    reg [4:0]  reset_index;
    reg [31:0] reset_value;
    reg        resetting;
    reg        copy_write;
    reg [4:0]  copy_address;
    reg [31:0] copy_data;

    always @(posedge clk_sys)
        if (rst_sys) begin
            copy_index <= 5'd0;
            copy_filling <= 1'b1;
        end else if (copy_filling) begin
            copy_index <= copy_index + 5'd1;
            copy_filling <= copy_index != 5'd31;
        end

    always @(posedge clk_sys) begin
        resetting <= copy_filling && !rst_sys;
        reset_index <= copy_index;
        reset_value <= RESET_WORDS[32*copy_index +: 32];
    end

    // The copy is written a cycle after its register, to keep the masks off
    // the write decode. No read comes within microseconds of a write.
    always @(posedge clk_sys) begin
        copy_write <= resetting || (!staged_refused && (write_select & 32'h01FF_FFF8) != 32'd0);
        copy_address <= resetting ? reset_index : staged_address[4:0];
        copy_data <= resetting ? reset_value : staged_data & WRITE_MASKS[32*staged_address[4:0] +: 32];
        if (copy_write)
            configuration_copy[copy_address] <= copy_data;
    end

    wire [31:0] control_word = {19'd0, reset_busy, 3'd0, calibration_busy, 1'b0, shadow_hold, mute_force, config_valid};
    wire [31:0] copy_word = configuration_copy[read_address[4:0]];

    // The read is two stages long: the configuration word and the decode of
    // the upper registers, then one of them. The SPI slave leaves 800 ns.
    reg [31:0] configuration_word;
    reg        configuration_read;
    reg [5:0]  upper_read;
    reg [31:0] register_word;
    reg [1:0]  register_stage;

    // The word is taken two cycles after read_address settles, so the
    // choice of source is decoded a cycle ahead.
    reg read_control;
    reg read_mdio_command;
    reg read_mdio_data;

    always @(posedge clk_sys) begin
        read_control <= read_address[4:0] == 5'd2;
        read_mdio_command <= read_address[4:0] == 5'd24;
        read_mdio_data <= read_address[4:0] == 5'd25;

        if (read_control)
            configuration_word <= control_word;
        else if (read_mdio_data)
            configuration_word <= {15'd0, mdio_result_valid, mdio_result};
        else
            configuration_word <= {read_mdio_command ? mdio_busy : copy_word[31], copy_word[30:0]};
        configuration_read <= read_address[13:5] == 9'd0;
        upper_read <= {read_address == ADDRESS_IRQ_ENABLE, read_address == ADDRESS_IRQ_STATUS,
                       read_address == ADDRESS_STATUS_FRAMES_SENT, read_address == ADDRESS_REFUSED_WRITES,
                       read_address == ADDRESS_ACCESS_ERRORS, read_address == ADDRESS_CLOCK_STATUS};

        if (configuration_read)
            register_word <= configuration_word;
        else
            register_word <= ({32{upper_read[0]}} & clock_status)
                             | ({32{upper_read[1]}} & access_errors)
                             | ({32{upper_read[2]}} & refused_writes)
                             | ({32{upper_read[3]}} & status_frames_sent)
                             | ({32{upper_read[4]}} & {20'd0, irq_status})
                             | ({32{upper_read[5]}} & {20'd0, irq_enable});
    end

    always @(posedge clk_sys)
        if (rst_sys) begin
            read_done <= 1'b0;
            register_stage <= 2'd0;
        end else begin
            read_done <= 1'b0;
            if (register_stage != 2'd0)
                register_stage <= register_stage - 2'd1;

            if (read_register_request)
                register_stage <= 2'd2;
            else if (register_stage == 2'd1 || ram_read_stage == 2'd1
                     || (window_read_answer && !read_request) || window_refusal)
                read_done <= 1'b1;
        end

    // The SPI slave takes read_data only with read_done, so the word is
    // chosen every cycle without an enable or a reset.
    always @(posedge clk_sys)
        if (register_stage == 2'd1)
            read_data <= register_word;
        else if (ram_read_stage == 2'd1)
            read_data <= read_is_mute ? mute_status : have_snapshot ? status_held : 32'd0;
        else if (window_read_answer && !read_request)
            read_data <= window_response;
        else
            read_data <= 32'd0;

endmodule
