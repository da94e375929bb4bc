-- Bin assembler of one engine, clock by clock, as built in bin_assembler and bin_bank

-- We scale the unit to 8 bins and frames of 4 beats. One pair word, chosen at
-- the start, carries numbers, and only the two banks of its parity are kept.
-- The input registers and the dither, shift and output registers only delay,
-- so they are left out.

const
  BINS : 8;
  ADDRESSES : 2;
  BEATS : 4;

  -- Sums are kept modulo 4 with u worth 1 and v worth 2, which still shows a
  -- part that is lost, doubled or put in the wrong slot. Words other than the
  -- watched one hold FOREIGN and keep no flags or forwards of their own, so a
  -- watched word that takes their data shows it at the read-out.
  U_PART : 1;
  V_PART : 2;
  MODULUS : 4;
  GARBAGE : 4;
  FOREIGN : 5;
  QUEUE : 3;

  -- Clocks from a frame's first beat in the part registers to the clock at
  -- whose end the picked registers take it. With the input registers, that
  -- edge and the three registers after picking, the RTL takes 138 at full size.
  LATENCY : BEATS + 4;

  -- Planted faults. make model sets FAULT to each of these in a copy and
  -- expects the named property to fail.
  NO_FAULT : 0;
  FORWARD_PREVIOUS_ONLY : 1;
  READOUT_FROM_RAM : 2;
  TOUCHED_NOT_CLEARED : 3;
  SUM_ONE_CLOCK_LONGER : 4;
  FAULT : NO_FAULT;

type
  value_t : 0..FOREIGN;
  bin_t : 0..BINS-1;
  word_t : 0..BINS/2-1;
  address_t : 0..ADDRESSES-1;
  beat_t : 0..BEATS-1;
  bit_t : 0..1;
  position_t : 0..QUEUE-1;
  count_t : 0..QUEUE;
  age_t : 0..LATENCY;
  stage_t : 0..3;
  -- A beat is its home bin times 2, plus 1 when it crosses up, or the last
  -- value for a silent tone. A tone crossing down from bin b gives the same
  -- parts as one crossing up from b-1, so only upward crossings are driven.
  input_t : 0..2*BINS;
  tag_t : scalarset(2);
  kind_t : enum {NONE, WRITE, READ};

  pair_t : record
    low : value_t;
    high : value_t;
  end;

  bank_t : record
    memory : array [address_t] of pair_t;
    touched : array [address_t] of boolean;

    -- S0, as registered by the assembler
    op_kind : kind_t;
    op_clear : boolean;
    op_address : address_t;
    op_addend : pair_t;

    -- S1
    s1_kind : kind_t;
    s1_address : address_t;
    s1_addend : pair_t;
    read_raw : pair_t;
    hit_previous : boolean;
    hit_second : boolean;
    touched_latched : boolean;

    -- S2
    s2_kind : kind_t;
    s2_address : address_t;
    s2_addend : pair_t;
    s2_hit_previous : boolean;
    read_data : pair_t;
    older : pair_t;

    -- S3
    result : pair_t;
  end;

  -- S as the number of beats summed and the frame they came from, which
  -- checks the frame boundaries of the sum instead of its magnitude
  sum_t : record
    beats : 0..BEATS+1;
    tag : tag_t;
    mixed : boolean;
  end;

  -- one frame in flight: its sums of the watched bins and its age
  reference_t : record
    tag : tag_t;
    low : value_t;
    high : value_t;
    age : age_t;
  end;

  side_t : record
    bin : bin_t;
    address : address_t;
    parity : bit_t;
    slots : pair_t;
  end;

var
  watched : word_t;

  -- frame and read-out sequencing
  frame_open : boolean;
  frame_set : bit_t;
  frame_beat : beat_t;
  readout_open : boolean;
  readout_set : bit_t;
  readout_beat : beat_t;

  bank : array [bit_t] of bank_t;   -- by set, for the parity of the watched word

  -- read-out control delayed to S3, and the picking
  stage_open : array [stage_t] of boolean;
  stage_first : array [stage_t] of boolean;
  stage_set : array [stage_t] of bit_t;
  stage_beat : array [stage_t] of beat_t;
  held_a : value_t;
  picked_open : boolean;
  picked_first : boolean;
  picked_beat : beat_t;
  picked_a : value_t;
  picked_b : value_t;

  -- frame sum and exponent
  pair_sum : sum_t;
  pair_first : boolean;
  pair_last : boolean;
  quad_sum : sum_t;
  quad_first : boolean;
  quad_last : boolean;
  frame_sum : sum_t;
  frame_sum_done : boolean;
  sum_fits : sum_t;
  sum_fits_done : boolean;
  extra_fits : sum_t;
  extra_fits_done : boolean;
  frame_shift : sum_t;

  -- Reference: the exact sums of the watched bins for each frame in flight, oldest first
  input_beat : beat_t;
  input_tag : tag_t;
  frames : count_t;
  ghost : array [position_t] of reference_t;
  output_beat : beat_t;

-- Values

function add(left : value_t; right : value_t) : value_t;
begin
  if left = FOREIGN | right = FOREIGN then return FOREIGN; end;
  if left = GARBAGE | right = GARBAGE then return GARBAGE; end;
  return (left + right) % MODULUS;
end;

function add_pair(left : pair_t; right : pair_t) : pair_t;
var sum : pair_t;
begin
  sum.low := add(left.low, right.low);
  sum.high := add(left.high, right.high);
  return sum;
end;

-- The RTL merges the read data and the older forward with an OR, so two
-- non-zero values give garbage.
function merge(left : value_t; right : value_t) : value_t;
begin
  if left = 0 then return right; end;
  if right = 0 then return left; end;
  if left = FOREIGN | right = FOREIGN then return FOREIGN; end;
  return GARBAGE;
end;

function merge_pair(left : pair_t; right : pair_t) : pair_t;
var merged : pair_t;
begin
  merged.low := merge(left.low, right.low);
  merged.high := merge(left.high, right.high);
  return merged;
end;

function pair_of(value : value_t) : pair_t;
var pair : pair_t;
begin
  pair.low := value;
  pair.high := value;
  return pair;
end;

-- Bin mapping, scaled from the RTL's bit fields

function mirror_bin(bin : bin_t) : bin_t;
begin
  return (BINS - bin) % BINS;
end;

function watched_high_bin() : bin_t;
begin
  if watched = 0 then return BINS / 2; end;
  return BINS - watched;
end;

function is_watched(address : address_t) : boolean;
begin
  return address = watched / 2;
end;

-- Word -b sits at ~b[6:1], plus one when b is even
function side_of(bin : bin_t; silent : boolean) : side_t;
var side : side_t;
    field : address_t;
    own : value_t;
    mirror : value_t;
begin
  side.bin := bin;
  side.parity := bin % 2;
  field := (bin % (BINS / 2)) / 2;
  if bin >= BINS / 2 then
    side.address := ((ADDRESSES - 1 - field) + (1 - bin % 2)) % ADDRESSES;
  else
    side.address := field;
  end;

  -- bins 0 and 128 are their own mirrors
  if silent then
    own := 0;
    mirror := 0;
  elsif bin % (BINS / 2) = 0 then
    own := U_PART + V_PART;
    mirror := 0;
  else
    own := U_PART;
    mirror := V_PART;
  end;
  if bin >= BINS / 2 then
    side.slots.low := mirror;
    side.slots.high := own;
  else
    side.slots.low := own;
    side.slots.high := mirror;
  end;

  if side.parity != watched % 2 | !is_watched(side.address) then
    side.slots := pair_of(FOREIGN);
  end;
  return side;
end;

-- u of bin b goes to X[b] and v to X[-b]
function part_of(bin : bin_t; target : bin_t) : value_t;
var part : value_t;
begin
  part := 0;
  if bin = target then part := part + U_PART; end;
  if mirror_bin(bin) = target then part := part + V_PART; end;
  return part;
end;

-- One bank, one clock

procedure clock_bank(var b : bank_t; last_read : boolean);
var sum : pair_t;
    base : pair_t;
    s1_read_data : pair_t;
    s1_older : pair_t;
    op_hit_previous : boolean;
    op_hit_second : boolean;
    op_touched : boolean;
    op_raw : pair_t;
    watched_op : boolean;
    watched_s1 : boolean;
begin
  -- S0: hits on the two ops ahead, touched flag and the read. A read in the
  -- clock of a write to the same word returns garbage.
  watched_op := b.op_kind != NONE;
  if watched_op then watched_op := is_watched(b.op_address); end;
  if watched_op then
    op_hit_previous := b.s1_kind = WRITE;
    if op_hit_previous then op_hit_previous := b.s1_address = b.op_address; end;
    op_hit_second := b.s2_kind = WRITE;
    if op_hit_second then op_hit_second := b.s2_address = b.op_address; end;
    if FAULT = READOUT_FROM_RAM & b.op_kind = READ then
      op_hit_previous := false;
      op_hit_second := false;
    end;
    op_touched := !b.op_clear & b.touched[b.op_address];
    if op_touched & (!op_hit_second | FAULT = FORWARD_PREVIOUS_ONLY) then
      if op_hit_second then
        op_raw := pair_of(GARBAGE);
      else
        op_raw := b.memory[b.op_address];
      end;
    end;
  end;

  -- S1: read data and the older forward, held at zero unless they carry the newest value
  watched_s1 := b.s1_kind != NONE;
  if watched_s1 then watched_s1 := is_watched(b.s1_address); end;
  if watched_s1 then
    if !b.touched_latched | (b.hit_second & FAULT != FORWARD_PREVIOUS_ONLY) then
      s1_read_data := pair_of(0);
    else
      s1_read_data := b.read_raw;
    end;
    if b.hit_second & FAULT != FORWARD_PREVIOUS_ONLY then
      s1_older := b.result;
    else
      s1_older := pair_of(0);
    end;
  end;

  -- S2: forward or read, add, write back
  if b.s2_kind = NONE then
    undefine b.result;
  elsif !is_watched(b.s2_address) then
    b.result := pair_of(FOREIGN);
  else
    if b.s2_hit_previous then
      base := b.result;
    elsif FAULT = FORWARD_PREVIOUS_ONLY then
      base := b.read_data;
    else
      base := merge_pair(b.older, b.read_data);
    end;
    sum := add_pair(base, b.s2_addend);
    if b.s2_kind = WRITE then
      b.memory[b.s2_address] := sum;
    end;
    b.result := sum;
  end;

  -- S1 to S2
  b.s2_kind := b.s1_kind;
  if watched_s1 then
    b.s2_address := b.s1_address;
    b.s2_addend := b.s1_addend;
    b.s2_hit_previous := b.hit_previous;
    b.read_data := s1_read_data;
    b.older := s1_older;
  else
    if b.s1_kind = NONE then undefine b.s2_address; else b.s2_address := b.s1_address; end;
    undefine b.s2_addend;
    undefine b.s2_hit_previous;
    undefine b.read_data;
    undefine b.older;
  end;

  -- S0 to S1
  b.s1_kind := b.op_kind;
  undefine b.read_raw;
  if watched_op then
    b.s1_address := b.op_address;
    if b.op_kind = WRITE then b.s1_addend := b.op_addend; else b.s1_addend := pair_of(0); end;
    b.hit_previous := op_hit_previous;
    b.hit_second := op_hit_second;
    b.touched_latched := op_touched;
    if op_touched & (!op_hit_second | FAULT = FORWARD_PREVIOUS_ONLY) then
      b.read_raw := op_raw;
    end;
  else
    if b.op_kind = NONE then undefine b.s1_address; else b.s1_address := b.op_address; end;
    undefine b.s1_addend;
    undefine b.hit_previous;
    undefine b.hit_second;
    undefine b.touched_latched;
  end;

  -- touched flags
  if b.op_clear & FAULT != TOUCHED_NOT_CLEARED then
    for address : address_t do
      b.touched[address] := false;
    end;
  end;
  if watched_op & b.op_kind = WRITE then
    b.touched[b.op_address] := true;
  end;

  -- Once the last read-out op has read, the set holds nothing live until its
  -- next frame, so we mark the word stale. Any later use of it shows.
  if last_read then
    b.memory[watched / 2] := pair_of(GARBAGE);
  end;
end;

procedure clear_op(var target : bank_t);
begin
  target.op_kind := NONE;
  target.op_clear := false;
  undefine target.op_address;
  undefine target.op_addend;
end;

procedure clock_banks();
var last_read : boolean;
begin
  for set : bit_t do
    last_read := stage_open[0];
    if last_read then
      last_read := stage_set[0] = set & stage_beat[0] = BEATS - 1;
    end;
    clock_bank(bank[set], last_read);
  end;
end;

-- Reference

procedure drop_oldest();
begin
  for position : position_t do
    if position + 1 < frames then
      ghost[position] := ghost[position + 1];
    end;
  end;
  frames := frames - 1;
  undefine ghost[frames];
end;

function no_sum() : sum_t;
var sum : sum_t;
begin
  sum.beats := 0;
  undefine sum.tag;
  sum.mixed := false;
  return sum;
end;

function beat_sum(tag : tag_t) : sum_t;
var sum : sum_t;
begin
  sum.beats := 1;
  sum.tag := tag;
  sum.mixed := false;
  return sum;
end;

function add_sum(left : sum_t; right : sum_t) : sum_t;
var sum : sum_t;
begin
  if right.beats = 0 then return left; end;
  if left.beats = 0 then return right; end;
  sum := left;
  sum.mixed := left.mixed | right.mixed | left.tag != right.tag;
  if left.beats + right.beats > BEATS then
    sum.beats := BEATS + 1;
  else
    sum.beats := left.beats + right.beats;
  end;
  return sum;
end;

-- One clock of the frame sum. The exponent of a frame is taken in the clock
-- in which its first read-out beat sits in S3, with no slack.
procedure clock_sum(counted : sum_t; first : boolean; last : boolean);
var fits : sum_t;
    fits_done : boolean;
begin
  if stage_open[3] then
    if stage_first[3] then
      assert !isundefined(frame_shift.beats) "order: a frame is scaled by another frame's exponent";
      assert frame_shift.beats = BEATS & !frame_shift.mixed & frame_shift.tag = ghost[0].tag
        "order: a frame is scaled by another frame's exponent";
      undefine frame_shift;
      undefine ghost[0].tag;
    end;
  end;

  if FAULT = SUM_ONE_CLOCK_LONGER then
    fits_done := extra_fits_done;
    if extra_fits_done then fits := extra_fits; end;
    extra_fits_done := sum_fits_done;
    if sum_fits_done & !isundefined(sum_fits.beats) then
      extra_fits := sum_fits;
    else
      undefine extra_fits;
    end;
  else
    fits_done := sum_fits_done;
    if sum_fits_done then
      if !isundefined(sum_fits.beats) then fits := sum_fits; end;
    end;
  end;
  if fits_done then
    if isundefined(fits.beats) then undefine frame_shift; else frame_shift := fits; end;
  end;

  sum_fits_done := frame_sum_done;
  if frame_sum_done & !isundefined(frame_sum.beats) then
    sum_fits := frame_sum;
  else
    undefine sum_fits;
  end;
  frame_sum_done := quad_last;
  if quad_first then
    frame_sum := quad_sum;
  elsif sum_fits_done | isundefined(frame_sum.beats) then
    undefine frame_sum;
  else
    frame_sum := add_sum(frame_sum, quad_sum);
  end;
  quad_sum := pair_sum;
  quad_first := pair_first;
  quad_last := pair_last;
  pair_sum := counted;
  pair_first := first;
  pair_last := last;
end;

procedure check_output();
begin
  if picked_open then
    assert frames > 0 "order: a read-out beat with no frame in flight";
    assert picked_beat = output_beat & picked_first = (output_beat = 0)
      "order: read-out beats out of sequence";
    if output_beat = 0 then
      assert ghost[0].age = LATENCY "order: a frame comes out at the wrong latency";
      undefine ghost[0].age;
    end;
    if output_beat = watched then
      assert picked_a = ghost[0].low "data: a bin differs from the exact sum";
      undefine ghost[0].low;
    end;
    if output_beat + BINS / 2 = watched_high_bin() then
      assert picked_b = ghost[0].high "data: a bin differs from the exact sum";
      undefine ghost[0].high;
    end;

    undefine picked_first;
    undefine picked_beat;
    undefine picked_a;
    undefine picked_b;

    if output_beat = BEATS - 1 then
      drop_oldest();
      output_beat := 0;
    else
      output_beat := output_beat + 1;
    end;
  else
    assert output_beat = 0 "order: the read-out stops inside a frame";
  end;

  for position : position_t do
    if position < frames & !isundefined(ghost[position].age) then
      assert ghost[position].age < LATENCY "deadlock: a finished frame is never read out";
    end;
  end;
end;

-- One clock of the unit. beat tells whether a beat arrives, input which one.

procedure clock(beat : boolean; input : input_t);
var silent : boolean;
    home : side_t;
    other : side_t;
    other_valid : boolean;
    first : boolean;
    frame_now : boolean;
    set_now : bit_t;
    beat_now : beat_t;
    parity : bit_t;
    home_here : boolean;
    valid : boolean;
    address_for_a : address_t;
    address_for_b : address_t;
    readout_address : address_t;
    write : boolean;
    read : boolean;
    result : array [bit_t] of pair_t;
    newest : position_t;
    next_tag : tag_t;
    counted : sum_t;
begin
  -- part registers
  parity := watched % 2;
  first := beat & input_beat = 0;
  other_valid := false;
  silent := false;
  if beat then
    silent := input = 2 * BINS;
    if silent then
      home := side_of(0, true);
    else
      home := side_of(input / 2, false);
      if input % 2 = 1 then
        other := side_of((input / 2 + 1) % BINS, false);
        other_valid := true;
      end;
    end;
  end;

  -- reference sums
  for position : position_t do
    if position < frames & !isundefined(ghost[position].age) then
      ghost[position].age := ghost[position].age + 1;
    end;
  end;
  if first then
    assert frames < QUEUE "order: more frames in flight than the read-out can hold";
    for tag : tag_t do
      if tag != input_tag then next_tag := tag; end;
    end;
    input_tag := next_tag;
    ghost[frames].tag := input_tag;
    ghost[frames].low := 0;
    ghost[frames].high := 0;
    ghost[frames].age := 0;
    frames := frames + 1;
  end;
  if beat & !silent then
    newest := frames - 1;
    ghost[newest].low := add(ghost[newest].low, part_of(home.bin, watched));
    ghost[newest].high := add(ghost[newest].high, part_of(home.bin, watched_high_bin()));
    if other_valid then
      ghost[newest].low := add(ghost[newest].low, part_of(other.bin, watched));
      ghost[newest].high := add(ghost[newest].high, part_of(other.bin, watched_high_bin()));
    end;
  end;
  if beat then
    input_beat := (input_beat + 1) % BEATS;
  end;

  -- pick the slots from the S3 results
  if stage_open[3] then
    for side : bit_t do
      if side = parity then
        result[side] := bank[stage_set[3]].result;
      else
        result[side] := pair_of(FOREIGN);
      end;
    end;
    if stage_first[3] then
      picked_a := result[0].low;
    else
      picked_a := held_a;
    end;
    if stage_beat[3] % 2 = 1 then
      picked_b := result[1].high;
      held_a := result[0].low;
    else
      picked_b := result[0].high;
      held_a := result[1].low;
    end;
    if stage_beat[3] = BEATS - 1 then undefine held_a; end;
    picked_first := stage_first[3];
    picked_beat := stage_beat[3];
    picked_open := true;
  else
    undefine held_a;
    undefine picked_a;
    undefine picked_b;
    undefine picked_first;
    undefine picked_beat;
    picked_open := false;
  end;

  clock_banks();

  -- frame sequencing
  frame_now := first | frame_open;
  if first then set_now := 1 - frame_set; else set_now := frame_set; end;
  if first then beat_now := 0; elsif frame_open then beat_now := frame_beat; end;

  if beat & frame_now then
    counted := beat_sum(input_tag);
  else
    counted := no_sum();
  end;
  clock_sum(counted, first, frame_now & beat_now = BEATS - 1);

  -- words -r and r+1
  if readout_open then
    address_for_b := ((ADDRESSES - 1 - readout_beat / 2) + (1 - readout_beat % 2)) % ADDRESSES;
    address_for_a := (readout_beat / 2 + readout_beat % 2) % ADDRESSES;
  end;

  -- new ops
  home_here := beat & home.parity = parity;
  valid := frame_now & beat & (home_here | other_valid);
  if readout_open then
    if readout_beat % 2 = parity then
      readout_address := address_for_b;
    else
      readout_address := address_for_a;
    end;
  end;
  for set : bit_t do
    write := valid & set_now = set;
    read := readout_open & readout_set = set;
    assert !(write & read) "ownership: an accumulation and a read-out share a bank";
    clear_op(bank[set]);
    bank[set].op_clear := first & set_now = set;
    if read then
      bank[set].op_kind := READ;
      bank[set].op_address := readout_address;
    elsif write then
      bank[set].op_kind := WRITE;
      if home_here then
        bank[set].op_address := home.address;
        bank[set].op_addend := home.slots;
      else
        bank[set].op_address := other.address;
        bank[set].op_addend := other.slots;
      end;
    end;
  end;

  -- read-out control delay line
  for stage := 3 to 1 by -1 do
    stage_open[stage] := stage_open[stage - 1];
    if stage_open[stage - 1] then
      stage_first[stage] := stage_first[stage - 1];
      stage_set[stage] := stage_set[stage - 1];
      stage_beat[stage] := stage_beat[stage - 1];
    else
      undefine stage_first[stage];
      undefine stage_set[stage];
      undefine stage_beat[stage];
    end;
  end;
  stage_open[0] := readout_open;
  if readout_open then
    stage_first[0] := readout_beat = 0;
    stage_set[0] := readout_set;
    stage_beat[0] := readout_beat;
  else
    undefine stage_first[0];
    undefine stage_set[0];
    undefine stage_beat[0];
  end;

  -- frame and read-out registers
  if frame_now & beat_now = BEATS - 1 then
    readout_open := true;
    readout_set := set_now;
    readout_beat := 0;
  elsif readout_open then
    if readout_beat = BEATS - 1 then
      readout_open := false;
      undefine readout_set;
      undefine readout_beat;
    else
      readout_beat := readout_beat + 1;
    end;
  end;
  frame_open := frame_now & beat_now != BEATS - 1;
  frame_set := set_now;
  if frame_open then frame_beat := beat_now + 1; else undefine frame_beat; end;

  check_output();
end;

-- Reset of the syn domain in mid-traffic. The write in S2 still lands and
-- frames in flight are lost. The accumulators are marked stale, as after a
-- read-out, and other registers without a reset keep their contents.

procedure reset(drain : boolean);
begin
  if drain then
    clock_banks();
    clock_sum(no_sum(), false, frame_open & frame_beat = BEATS - 1);
  else
    pair_sum := no_sum();
    pair_first := false;
    pair_last := false;
    quad_sum := no_sum();
    quad_first := false;
    quad_last := false;
    undefine frame_sum;
    frame_sum_done := false;
    undefine sum_fits;
    sum_fits_done := false;
    undefine extra_fits;
    extra_fits_done := false;
    undefine frame_shift;
  end;
  for set : bit_t do
    clear_op(bank[set]);
    for address : address_t do
      bank[set].touched[address] := false;
    end;
    bank[set].s1_kind := NONE;
    undefine bank[set].s1_address;
    undefine bank[set].s1_addend;
    undefine bank[set].read_raw;
    undefine bank[set].hit_previous;
    undefine bank[set].hit_second;
    undefine bank[set].touched_latched;
    bank[set].s2_kind := NONE;
    undefine bank[set].s2_address;
    undefine bank[set].s2_addend;
    undefine bank[set].s2_hit_previous;
    undefine bank[set].read_data;
    undefine bank[set].older;
    undefine bank[set].result;
    bank[set].memory[watched / 2] := pair_of(GARBAGE);
  end;

  frame_open := false;
  frame_set := 1;
  undefine frame_beat;
  readout_open := false;
  undefine readout_set;
  undefine readout_beat;
  for stage : stage_t do
    stage_open[stage] := false;
    undefine stage_first[stage];
    undefine stage_set[stage];
    undefine stage_beat[stage];
  end;
  undefine held_a;
  picked_open := false;
  undefine picked_first;
  undefine picked_beat;
  undefine picked_a;
  undefine picked_b;

  input_beat := 0;
  frames := 0;
  for position : position_t do
    undefine ghost[position];
  end;
  output_beat := 0;
end;

-- Clocks

rule "idle clock"
  input_beat = 0
==>
begin
  clock(false, 0);
end;

ruleset input : input_t do
  rule "beat"
    true
  ==>
  begin
    clock(true, input);
  end;
endruleset;

rule "reset"
  true
==>
begin
  reset(true);
end;

-- Configuration: the accumulators hold whatever they held

ruleset word : word_t do
  startstate
  begin
    watched := word;
    for tag : tag_t do
      input_tag := tag;
    end;
    for set : bit_t do
      for address : address_t do
        if is_watched(address) then
          bank[set].memory[address] := pair_of(GARBAGE);
        else
          bank[set].memory[address] := pair_of(FOREIGN);
        end;
      end;
    end;
    reset(false);
  end;
endruleset;
