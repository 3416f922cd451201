// ----------------------------------------------------------------------
// sf_mesh_stop.sv  Mesh stop model on the three mesh channels
// ----------------------------------------------------------------------

module sf_mesh_stop
  import sf_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic [95:0] req_data,
  input  logic [1:0]  req_credit,
  input  logic        req_link_active,
  input  logic        snp_valid,
  input  logic [63:0] snp_data,
  output logic        snp_credit,
  input  logic        cmp_valid,
  input  logic [47:0] cmp_data,
  output logic        cmp_credit
);

  sf_scoreboard board;

  longint    cycle = 0;
  bit        checking = 0;
  int        reset_cycles = 0;

  // Queues
  sf_request requests [$];
  bit [95:0] answers [$];
  bit [95:0] rogue_messages [$];
  sf_request rogue_requests [$];

  // Credits held here, and credits the filter holds
  int        credits0 = 0;
  int        credits1 = 0;
  int        filter_snoop_credits = 0;
  int        filter_completion_credits = 0;
  int        snoop_returns_due = 0;
  int        completion_returns_due = 0;
  bit        hold_snoop_credits = 0;
  bit        hold_completion_credits = 0;
  bit        hold_requests = 0;
  int        snoop_credit_limit = 15;
  int        completion_credit_limit = 15;

  // Link
  bit        link = 0;
  longint    link_rise_cycle = -1;
  longint    link_fall_cycle = -1;
  int        link_rises = 0;
  longint    pulses0 = 0;
  longint    pulses1 = 0;
  longint    first_pulse0_cycle = -1;
  longint    last_initial_pulse0_cycle = -1;
  longint    completions_since_rise = 0;
  longint    answers_since_rise = 0;
  longint    first_send_after_rise = -1;

  // Message on the wires this cycle, taken at the next edge
  bit        flight = 0;
  bit        flight_rogue = 0;
  bit [95:0] flight_data = 0;
  sf_request flight_request = null;

  // Statistics
  longint    sent0 = 0;
  longint    sent1 = 0;
  longint    busy_cycles = 0;
  longint    completion_cycles [$];
  longint    pulse_cycles [$];
  longint    return_sum = 0;
  longint    return_count = 0;
  longint    turn_sum = 0;
  longint    turn_count = 0;
  longint    last_credit1_delay = 0;
  longint    answer_sent_cycles [$];
  int        worst_credit1_delay = 0;
  int        best_credit1_delay = 1000;

  initial begin
    req_valid = 0;
    req_data = 0;
    snp_credit = 0;
    cmp_credit = 0;
  end

  function void fault(string text);
    board.error(text);
  endfunction

  function void send(sf_request r);
    r.sent_cycle = -2;
    requests.push_back(r);
  endfunction

  // Sent at once, whatever the credits and the link
  function void send_rogue(bit [95:0] data, sf_request r);
    rogue_messages.push_back(data);
    rogue_requests.push_back(r);
  endfunction

  function bit idle();
    return requests.size() == 0 && answers.size() == 0 && rogue_messages.size() == 0 && !flight;
  endfunction

  // Forget all traffic, as a clk reset loses it
  function void drop_all();
    requests.delete();
    answers.delete();
    rogue_messages.delete();
    rogue_requests.delete();
    flight = 0;
    completion_cycles.delete();
    pulse_cycles.delete();
    answer_sent_cycles.delete();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (board != null)
      board.cycle = cycle;
    req_valid <= 0;
    snp_credit <= 0;
    cmp_credit <= 0;

    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles > 4 && checking && (snp_valid || cmp_valid || req_credit != 0 || req_link_active))
      fault("the filter drives a mesh output while rst_n is low");

    if (board != null && checking && reset_cycles == 0) begin

      // Completions first, so that a snoop in the same cycle follows them
      if (cmp_valid) begin
        if (filter_completion_credits == 0)
          fault("completion sent without a completion credit");
        else
          filter_completion_credits--;
        completion_returns_due++;
        completions_since_rise++;
        completion_cycles.push_back(cycle);
        board.completion(cmp_data);
      end
      if (snp_valid) begin
        if (filter_snoop_credits == 0)
          fault("snoop sent without a snoop credit");
        else
          filter_snoop_credits--;
        snoop_returns_due++;
        board.snoop(snp_data);
      end

      // Message of the last cycle arrives
      if (flight) begin
        if (flight_rogue) begin
          if (flight_request != null)
            board.dropped(flight_request);
        end else if (flight_data[95:93] == SNP_RESP)
          board.response_arrived(flight_data[68:64]);
        else
          board.accept(flight_request);
        flight = 0;
      end

      // Link state seen at this edge
      if (!req_link_active) begin
        if (link)
          link_fall_cycle = cycle;
        link = 0;
        credits0 = 0;
        credits1 = 0;
        filter_snoop_credits = 0;
        filter_completion_credits = 0;
        snoop_returns_due = 0;
        completion_returns_due = 0;
      end else if (!link) begin
        link = 1;
        link_rises++;
        link_rise_cycle = cycle;
        pulses0 = 0;
        pulses1 = 0;
        completions_since_rise = 0;
        answers_since_rise = 0;
        first_send_after_rise = -1;
        snoop_returns_due = snoop_credit_limit;
        completion_returns_due = completion_credit_limit;
        completion_cycles.delete();
        pulse_cycles.delete();
        answer_sent_cycles.delete();
      end

      // Credits from the filter
      if (link && req_credit[0]) begin
        credits0++;
        pulses0++;
        if (pulses0 == 1)
          first_pulse0_cycle = cycle;
        if (pulses0 == 32)
          last_initial_pulse0_cycle = cycle;
        if (pulses0 > 32 + completions_since_rise)
          fault($sformatf("class 0 credit %0d returned with only %0d entries freed", pulses0, completions_since_rise));
        if (pulses0 > 32) begin
          if (completion_cycles.size() != 0) begin
            return_sum += cycle - completion_cycles.pop_front();
            return_count++;
          end
        end
        pulse_cycles.push_back(cycle);
      end
      if (link && req_credit[1]) begin
        credits1++;
        pulses1++;
        if (pulses1 > 4 + answers_since_rise)
          fault($sformatf("class 1 credit %0d returned with only %0d responses consumed", pulses1, answers_since_rise));
        if (pulses1 > 4 && answer_sent_cycles.size() != 0) begin
          automatic longint sent = answer_sent_cycles.pop_front();
          last_credit1_delay = cycle - sent;
          if (sent > link_rise_cycle + 8 && last_credit1_delay > worst_credit1_delay)
            worst_credit1_delay = int'(last_credit1_delay);
          if (sent > link_rise_cycle + 8 && last_credit1_delay < best_credit1_delay)
            best_credit1_delay = int'(last_credit1_delay);
        end
      end

      // Agents answer their snoops
      board.agents.tick(cycle);
      while (board.agents.answers.size() != 0)
        answers.push_back(board.agents.answers.pop_front());

      // Send one message
      if (rogue_messages.size() != 0) begin
        flight = 1;
        flight_rogue = 1;
        flight_data = rogue_messages.pop_front();
        flight_request = rogue_requests.pop_front();
        req_valid <= 1;
        req_data <= flight_data;
      end else if (link && answers.size() != 0 && credits1 > 0) begin
        credits1--;
        flight = 1;
        flight_rogue = 0;
        flight_data = answers.pop_front();
        flight_request = null;
        answers_since_rise++;
        answer_sent_cycles.push_back(cycle);
        sent1++;
        req_valid <= 1;
        req_data <= flight_data;
      end else if (link && requests.size() != 0 && credits0 > 0 && !hold_requests) begin
        automatic sf_request r = requests.pop_front();
        credits0--;
        flight = 1;
        flight_rogue = 0;
        flight_request = r;
        flight_data = r.message();
        r.sent_cycle = cycle;
        sent0++;
        if (first_send_after_rise < 0)
          first_send_after_rise = cycle;
        if (pulse_cycles.size() != 0) begin
          turn_sum += cycle - pulse_cycles.pop_front();
          turn_count++;
        end
        req_valid <= 1;
        req_data <= flight_data;
      end
      if (flight)
        busy_cycles++;

      // Snoop and completion credits back to the filter
      if (link && snoop_returns_due > 0 && !hold_snoop_credits && filter_snoop_credits < snoop_credit_limit) begin
        snoop_returns_due--;
        filter_snoop_credits++;
        snp_credit <= 1;
      end
      if (link && completion_returns_due > 0 && !hold_completion_credits && filter_completion_credits < completion_credit_limit) begin
        completion_returns_due--;
        filter_completion_credits++;
        cmp_credit <= 1;
      end
    end
  end

endmodule
