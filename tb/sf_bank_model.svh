// ----------------------------------------------------------------------
// sf_bank_model.svh  Filter contents of all sets, by the outcome rules
// ----------------------------------------------------------------------

class sf_bank_model;

  // Precise ways
  bit        way_valid   [1024][8];
  bit [27:0] way_tag     [1024][8];
  bit [31:0] way_sharers [1024][8];
  bit        way_unique  [1024][8];
  bit [1:0]  way_age     [1024][8];

  // Coarse ways
  bit        coarse_valid  [1024][2];
  bit [23:0] coarse_tag    [1024][2];
  bit [7:0]  coarse_groups [1024][2];
  bit        coarse_age    [1024][2];

  function new();
    clear();
  endfunction

  function void clear();
    for (int s = 0; s < 1024; s++)
      clear_set(s);
  endfunction

  function void clear_set(int s);
    for (int w = 0; w < 8; w++) begin
      way_valid[s][w]   = 0;
      way_tag[s][w]     = 0;
      way_sharers[s][w] = 0;
      way_unique[s][w]  = 0;
      way_age[s][w]     = 0;
    end
    for (int c = 0; c < 2; c++) begin
      coarse_valid[s][c]  = 0;
      coarse_tag[s][c]    = 0;
      coarse_groups[s][c] = 0;
      coarse_age[s][c]    = 0;
    end
  endfunction

  function int find_way(int s, bit [27:0] tag);
    for (int w = 0; w < 8; w++)
      if (way_valid[s][w] && way_tag[s][w] == tag)
        return w;
    return -1;
  endfunction

  function int find_coarse(int s, bit [23:0] region);
    for (int c = 0; c < 2; c++)
      if (coarse_valid[s][c] && coarse_tag[s][c] == region)
        return c;
    return -1;
  endfunction

  function int free_way(int s);
    for (int w = 0; w < 8; w++)
      if (!way_valid[s][w])
        return w;
    return -1;
  endfunction

  function void free(int s, int w);
    way_valid[s][w]   = 0;
    way_sharers[s][w] = 0;
    way_unique[s][w]  = 0;
  endfunction

  // Write a merged region to the coarse table, evicting the older entry
  function void write_coarse(int s, bit [23:0] region, bit [7:0] groups, ref sf_result_t result);
    int c;
    if (!coarse_valid[s][0])
      c = 0;
    else if (!coarse_valid[s][1])
      c = 1;
    else begin
      c = coarse_age[s][0] ? 0 : 1;
      result.evict_valid  = 1;
      result.evict_tag    = coarse_tag[s][c];
      result.evict_groups = coarse_groups[s][c];
    end
    coarse_valid[s][c]  = 1;
    coarse_tag[s][c]    = region;
    coarse_groups[s][c] = groups;
    coarse_age[s][c]    = 0;
    coarse_age[s][1-c]  = 1;
  endfunction

  // Take a precise way for a missing caching request, merging a region when full
  function void allocate(int s, bit [27:0] tag, bit [4:0] agent, bit unique_copy, ref sf_result_t result);
    int w = free_way(s);
    if (w < 0) begin
      bit [23:0] own = tag[27:4];
      int        oldest = -1;
      bit [23:0] victim;
      bit [7:0]  groups = 0;
      for (int i = 0; i < 8; i++)
        if (way_tag[s][i][27:4] != own && (oldest < 0 || way_age[s][i] > way_age[s][oldest]))
          oldest = i;
      victim = oldest < 0 ? own : way_tag[s][oldest][27:4];
      for (int i = 0; i < 8; i++)
        if (way_valid[s][i] && way_tag[s][i][27:4] == victim) begin
          groups |= groups_of(way_sharers[s][i]);
          free(s, i);
        end
      result.merge = 1;
      if (victim == own) begin
        groups[agent / 4] = 1;
        write_coarse(s, victim, groups, result);
        return;
      end
      write_coarse(s, victim, groups, result);
      w = free_way(s);
    end
    for (int i = 0; i < 8; i++)
      if (way_valid[s][i] && way_age[s][i] != 3)
        way_age[s][i]++;
    way_valid[s][w]   = 1;
    way_tag[s][w]     = tag;
    way_sharers[s][w] = 32'd1 << agent;
    way_unique[s][w]  = unique_copy;
    way_age[s][w]     = 0;
  endfunction

  function sf_result_t lookup(int s, bit [2:0] opcode, bit [4:0] agent, bit [23:0] region, bit [3:0] line);
    sf_result_t result = '0;
    bit [27:0]  tag = {region, line};
    int         w = find_way(s, tag);
    int         c = w < 0 ? find_coarse(s, region) : -1;
    bit [31:0]  self = 32'd1 << agent;
    result.hit = w >= 0 ? 2'd1 : c >= 0 ? 2'd2 : 2'd0;
    result.snoop_kind = opcode == RD_UNIQUE || opcode == IO_WRITE;
    case (opcode)
      RD_SHARED, RD_UNIQUE: begin
        if (w >= 0) begin
          if (opcode == RD_SHARED) begin
            if (way_unique[s][w] && way_sharers[s][w] != self)
              result.agents = way_sharers[s][w];
            way_sharers[s][w] |= self;
            way_unique[s][w]   = 0;
          end else begin
            result.agents      = way_sharers[s][w] & ~self;
            way_sharers[s][w]  = self;
            way_unique[s][w]   = 1;
          end
        end else if (c >= 0) begin
          result.groups = coarse_groups[s][c];
          coarse_groups[s][c][agent / 4] = 1;
        end else
          allocate(s, tag, agent, opcode == RD_UNIQUE, result);
      end
      EVICT: begin
        if (w >= 0) begin
          if (!way_unique[s][w] || way_sharers[s][w] == self)
            way_sharers[s][w] &= ~self;
          if (way_sharers[s][w] == 0)
            free(s, w);
        end
      end
      IO_READ: begin
        if (w >= 0 && way_unique[s][w]) begin
          result.agents     = way_sharers[s][w];
          way_unique[s][w]  = 0;
        end else if (c >= 0)
          result.groups = coarse_groups[s][c];
      end
      IO_WRITE: begin
        if (w >= 0) begin
          result.agents = way_sharers[s][w];
          free(s, w);
        end else if (c >= 0)
          result.groups = coarse_groups[s][c];
      end
      default: ;
    endcase
    return result;
  endfunction

endclass
