// Register request and acknowledge handshake from the host clock into one domain.
module roc_register_crossing (
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        clk_domain,
  input  logic        rst_domain_n,

  // host side
  input  logic        host_start,   // only while host_free
  input  logic        host_write,
  input  logic [5:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ready,   // crossing up on both sides
  output logic        host_free,    // no handshake in progress
  output logic        host_done,    // pulse, host_rdata valid
  output logic [31:0] host_rdata,

  // register port master in the domain clock
  output logic        reg_req,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // CROSSING RESET
  logic host_side_rst_n;
  logic host_side_ready;
  logic domain_side_rst_n;
  logic domain_ready;

  roc_crossing_reset crossing_reset (
    .clk_a   (clk_host),
    .rst_a_n (rst_host_n),
    .clk_b   (clk_domain),
    .rst_b_n (rst_domain_n),
    .a_rst_n (host_side_rst_n),
    .a_ready (host_side_ready),
    .b_rst_n (domain_side_rst_n),
    .b_ready (domain_ready)
  );

  // HOST SIDE
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_RELEASE
  } host_state_e;

  host_state_e host_state;
  logic        request;          // level, held until the acknowledge returns
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;      // level, domain clock
  logic        acknowledge_seen;
  logic        answered;         // pulse, host_rdata loaded
  logic        host_idle;
  logic        ready_copy;
  logic        idle_copy;
  logic [31:0] answer_rdata;     // domain clock, stable while acknowledge is high

  roc_sync #(.WIDTH(1)) acknowledge_sync (
    .clk   (clk_host),
    .rst_n (host_side_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge clk_host or negedge host_side_rst_n) begin
    if (!host_side_rst_n) begin
      host_state    <= HOST_IDLE;
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      host_idle     <= 1'b1;
      answered      <= 1'b0;
    end else begin
      answered <= 1'b0;

      case (host_state)
        HOST_IDLE: begin
          if (host_start && host_side_ready) begin
            host_state    <= HOST_REQUEST;
            host_idle     <= 1'b0;
            request       <= 1'b1;
            request_write <= host_write;
            request_addr  <= host_addr;
            request_wdata <= host_wdata;
          end
        end

        HOST_REQUEST: begin
          if (acknowledge_seen) begin
            host_state <= HOST_RELEASE;
            request    <= 1'b0;
            answered   <= 1'b1;
          end
        end

        HOST_RELEASE: begin
          if (!acknowledge_seen) begin
            host_state <= HOST_IDLE;
            host_idle  <= 1'b1;
          end
        end

        default: begin
          host_state <= HOST_IDLE;
          host_idle  <= 1'b1;
        end
      endcase
    end
  end

  // HOST OUTPUTS
  // Either reset clears the host side above at any moment, so the bridge sees it only through
  // these copies, which the domain reset leaves alone. The read data have no reset. A domain reset
  // that cuts their load also clears answered before host_done takes it, so host_done never comes
  // with touched data.
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      ready_copy <= 1'b0;
      idle_copy  <= 1'b0;
      host_done  <= 1'b0;
    end else begin
      ready_copy <= host_side_ready;
      idle_copy  <= host_idle;
      host_done  <= answered;
    end
  end

  assign host_ready = ready_copy;
  assign host_free  = ready_copy && idle_copy;

  always_ff @(posedge clk_host)
    if (host_state == HOST_REQUEST && acknowledge_seen) host_rdata <= answer_rdata;

  // DOMAIN SIDE
  typedef enum logic [1:0] {
    DOMAIN_IDLE,
    DOMAIN_WAIT,
    DOMAIN_ANSWERED
  } domain_state_e;

  domain_state_e domain_state;
  logic          request_seen;

  roc_sync #(.WIDTH(1)) request_sync (
    .clk   (clk_domain),
    .rst_n (domain_side_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The request fields are stable from the rise of request until the acknowledge returns.
  always_ff @(posedge clk_domain or negedge domain_side_rst_n) begin
    if (!domain_side_rst_n) begin
      domain_state <= DOMAIN_IDLE;
      reg_req      <= 1'b0;
      reg_write    <= 1'b0;
      reg_addr     <= '0;
      reg_wdata    <= '0;
      acknowledge  <= 1'b0;
      answer_rdata <= '0;
    end else begin
      reg_req <= 1'b0;

      case (domain_state)
        DOMAIN_IDLE: begin
          if (request_seen && domain_ready) begin
            domain_state <= DOMAIN_WAIT;
            reg_req      <= 1'b1;
            reg_write    <= request_write;
            reg_addr     <= request_addr;
            reg_wdata    <= request_wdata;
          end
        end

        DOMAIN_WAIT: begin
          if (reg_ack) begin
            domain_state <= DOMAIN_ANSWERED;
            acknowledge  <= 1'b1;
            answer_rdata <= reg_write ? '0 : reg_rdata;
          end
        end

        DOMAIN_ANSWERED: begin
          if (!request_seen) begin
            domain_state <= DOMAIN_IDLE;
            acknowledge  <= 1'b0;
          end
        end

        default: domain_state <= DOMAIN_IDLE;
      endcase
    end
  end

endmodule
