// =============================================================================
// xreset_tb.sv  --  control outputs known after reset
// =============================================================================

`timescale 1ns/1ps

module xreset_tb;

    localparam real CLK_PERIOD      = 0.6896;
    localparam real RING_PERIOD     = 4.0;
    localparam int  RESET_NS        = 16;
    localparam int  CHECKED_CYCLES  = 2000;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n;
    logic         ring_rst_n;
    logic         scan_en;
    logic         scan_mode;
    logic [39:0]  scan_in;
    wire  [39:0]  scan_out;

    logic [3:0]   ing_valid;
    wire  [3:0]   ing_ready;
    logic [63:0]  ing_data [4];
    logic [3:0]   egr_valid;
    wire  [3:0]   egr_ready;
    logic [63:0]  egr_data [4];

    wire          snap_tvalid;
    logic         snap_tready;
    wire  [255:0] snap_tdata;
    wire          snap_tlast;

    logic         ring_in_valid;
    logic [31:0]  ring_in_data;
    wire          ring_out_valid;
    wire  [31:0]  ring_out_data;

    int unsigned  unknown_cycles;
    int unsigned  checked;
    string        last_set;

    kerrera_ctr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ev0_ing_valid  (ing_valid[0]),
        .ev0_ing_ready  (ing_ready[0]),
        .ev0_ing_data   (ing_data[0]),
        .ev0_egr_valid  (egr_valid[0]),
        .ev0_egr_ready  (egr_ready[0]),
        .ev0_egr_data   (egr_data[0]),
        .ev1_ing_valid  (ing_valid[1]),
        .ev1_ing_ready  (ing_ready[1]),
        .ev1_ing_data   (ing_data[1]),
        .ev1_egr_valid  (egr_valid[1]),
        .ev1_egr_ready  (egr_ready[1]),
        .ev1_egr_data   (egr_data[1]),
        .ev2_ing_valid  (ing_valid[2]),
        .ev2_ing_ready  (ing_ready[2]),
        .ev2_ing_data   (ing_data[2]),
        .ev2_egr_valid  (egr_valid[2]),
        .ev2_egr_ready  (egr_ready[2]),
        .ev2_egr_data   (egr_data[2]),
        .ev3_ing_valid  (ing_valid[3]),
        .ev3_ing_ready  (ing_ready[3]),
        .ev3_ing_data   (ing_data[3]),
        .ev3_egr_valid  (egr_valid[3]),
        .ev3_egr_ready  (egr_ready[3]),
        .ev3_egr_data   (egr_data[3]),
        .snap_tvalid    (snap_tvalid),
        .snap_tready    (snap_tready),
        .snap_tdata     (snap_tdata),
        .snap_tlast     (snap_tlast),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // -------------------------------------------------------------------------
    // Control outputs
    // -------------------------------------------------------------------------
    // Data outputs may be unknown while their valid is low, so only the
    // control outputs are judged, at the top ports and at each slice's ports.
    function automatic string unknown_outputs();
        string names = "";
        if ($isunknown(ing_ready))      names = {names, " ev*_ing_ready"};
        if ($isunknown(egr_ready))      names = {names, " ev*_egr_ready"};
        if ($isunknown(snap_tvalid))    names = {names, " snap_tvalid"};
        if ($isunknown(snap_tlast))     names = {names, " snap_tlast"};
        if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
        if ($isunknown(ring_out_data))  names = {names, " ring_out_data"};
        if ($isunknown(dut.u_slice0.up_valid) || $isunknown(dut.u_slice1.up_valid) ||
            $isunknown(dut.u_slice2.up_valid) || $isunknown(dut.u_slice3.up_valid))
            names = {names, " u_slice*.up_valid"};
        if ($isunknown(dut.u_slice0.ctl_req_ready) || $isunknown(dut.u_slice1.ctl_req_ready) ||
            $isunknown(dut.u_slice2.ctl_req_ready) || $isunknown(dut.u_slice3.ctl_req_ready))
            names = {names, " u_slice*.ctl_req_ready"};
        if ($isunknown(dut.u_slice0.ctl_rsp_valid) || $isunknown(dut.u_slice1.ctl_rsp_valid) ||
            $isunknown(dut.u_slice2.ctl_rsp_valid) || $isunknown(dut.u_slice3.ctl_rsp_valid))
            names = {names, " u_slice*.ctl_rsp_valid"};
        if ($isunknown(dut.u_slice0.ctl_init_done) || $isunknown(dut.u_slice1.ctl_init_done) ||
            $isunknown(dut.u_slice2.ctl_init_done) || $isunknown(dut.u_slice3.ctl_init_done))
            names = {names, " u_slice*.ctl_init_done"};
        return names;
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------
    // Every input is known from time zero. Valids stay low, so nothing that
    // is accepted can clear an unknown state after the reset.
    initial begin
        rst_n         = 1'b0;
        ring_rst_n    = 1'b0;
        scan_en       = 1'b0;
        scan_mode     = 1'b0;
        scan_in       = '0;
        ing_valid     = '0;
        egr_valid     = '0;
        snap_tready   = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data  = $urandom;
        for (int port = 0; port < 4; port++) begin
            ing_data[port] = {$urandom, $urandom};
            egr_data[port] = {$urandom, $urandom};
        end

        // Both resets at the minimum length, released together
        #(RESET_NS);
        @(negedge clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;

        // Each change in the set of unknown outputs is printed once.
        unknown_cycles = 0;
        last_set = "";
        for (checked = 0; checked < CHECKED_CYCLES; checked++) begin
            @(negedge clk);
            if (unknown_outputs() != last_set) begin
                last_set = unknown_outputs();
                $display("XRESET cycle %0d after reset: unknown:%s", checked + 1, last_set == "" ? " none" : last_set);
            end
            if (last_set != "")
                unknown_cycles++;
        end

        if (unknown_cycles != 0) begin
            $display("XRESET FAIL: control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, CHECKED_CYCLES);
            $error("control output unknown after reset");
        end else begin
            $display("XRESET PASS: every control output known in the %0d cycles after reset", CHECKED_CYCLES);
        end
        $finish;
    end

endmodule
