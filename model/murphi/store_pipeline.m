-- sample store pipeline

const
  GROUPS: 4;
  SLOT_PAIRS: 4;

  -- replica offsets in pairs, 0 and 1 only to keep the run short
  OFFSETS: 2;
  BLOCK_SLOTS: 2;
  BLOCK_PAIRS: 8;
  PAIRS: 16;
  BLOCK_WORDS: 16;

  OFFSET_C: 0;
  OFFSET_M: 1;
  OFFSET_W: 2;
  OFFSET_K: 3;

  WRITE_BACK_DELAY: 5;

  -- estimation reads, then cancellation reads of the same pairs
  CANCEL_READS: 8;
  CANCEL_CYCLES: 13;

  COMBINE_STALLS: 2;

  -- RX_ALIGN.slot, the slot of the first start of burst after an RX reset
  ALIGN_SLOT: 0;
  FIFO_WORDS: 2;
  WORD_CYCLES: 4;

  -- words still to arrive for the filling block, counted before the RX FIFO, for a pass to start
  CANCEL_GUARD: 4;
  COMBINE_GUARD: 3;

  INTERLOCKS: true;

type
  group_t: 0..GROUPS-1;
  pair_t: 0..PAIRS-1;
  slot_t: 0..BLOCK_SLOTS-1;
  offset_t: 0..OFFSETS-1;
  index_t: 0..SLOT_PAIRS-1;
  block_t: 0..1;
  stage_t: 1..WRITE_BACK_DELAY;

  writer_state_t: enum { ALIGNED, UNALIGNED, WAITING };

var
  t: group_t;
  processing: block_t;

  canceller: record
    busy: boolean;
    base: pair_t;
    step: 0..CANCEL_CYCLES;
    first: index_t;
  end;

  -- pairs read for cancellation, one stage per cycle until K writes them back
  write_back: array [stage_t] of record
    valid: boolean;
    pair: pair_t;
    overwritten: boolean;
  end;

  combine: record
    busy: boolean;
    count: 1..2;
    base: array [0..1] of pair_t;
    replica: 0..1;
    reads: 0..SLOT_PAIRS;
    first: index_t;
    stalls: 0..COMBINE_STALLS;
  end;

  writer: record
    state: writer_state_t;
    position: 0..BLOCK_WORDS-1;
    queued: 0..FIFO_WORDS;
    since_word: 0..WORD_CYCLES-1;
    reset_since_swap: boolean;
  end;

  -- ghost state of the store
  written: array [pair_t] of boolean;
  cancelled: array [pair_t] of boolean;
  combine_read: array [pair_t] of boolean;
  read_before: boolean;
  read_after: boolean;
  last_cancel: record
    valid: boolean;
    base: pair_t;
  end;

function owned(offset: group_t): group_t;
begin
  return (t + offset) % GROUPS;
end;

function group_of(p: pair_t): group_t;
begin
  return p % GROUPS;
end;

function in_range(base: pair_t; p: pair_t): boolean;
begin
  return (p + PAIRS - base) % PAIRS < SLOT_PAIRS;
end;

function overlap(a: pair_t; b: pair_t): boolean;
begin
  return (a + PAIRS - b) % PAIRS < SLOT_PAIRS | (b + PAIRS - a) % PAIRS < SLOT_PAIRS;
end;

function in_filling(p: pair_t): boolean;
begin
  return p / BLOCK_PAIRS != processing;
end;

function eligible(base: pair_t): boolean;
begin
  for i: index_t do
    if !written[(base + i) % PAIRS] then
      return false;
    end;
    if in_filling((base + i) % PAIRS) & writer.reset_since_swap then
      return false;
    end;
  end;
  return true;
end;

function combine_reading(): boolean;
begin
  return combine.busy & (combine.replica < combine.count - 1 | combine.reads < SLOT_PAIRS);
end;

function combine_overlaps(base: pair_t): boolean;
begin
  for m: 0..1 do
    if m < combine.count then
      if overlap(combine.base[m], base) then
        return true;
      end;
    end;
  end;
  return false;
end;

function pass_on_filling(): boolean;
begin
  for i: index_t do
    if canceller.busy then
      if in_filling((canceller.base + i) % PAIRS) then
        return true;
      end;
    end;
    if combine_reading() then
      for m: 0..1 do
        if m < combine.count then
          if in_filling((combine.base[m] + i) % PAIRS) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function words_left(): 0..BLOCK_WORDS;
begin
  return BLOCK_WORDS - writer.position - writer.queued;
end;

procedure swap();
begin
  processing := 1 - processing;
  writer.reset_since_swap := false;
  for p: pair_t do
    if in_filling(p) then
      written[p] := false;
    end;
  end;
end;

-- the writer's count moves on whether or not the word is stored
procedure advance_writer();
begin
  if writer.position = BLOCK_WORDS - 1 then
    writer.position := 0;
    swap();
  else
    writer.position := writer.position + 1;
  end;
end;

startstate
begin
  t := 0;
  processing := 0;
  canceller.busy := false;
  undefine canceller.base;
  undefine canceller.step;
  undefine canceller.first;
  for s: stage_t do
    write_back[s].valid := false;
    undefine write_back[s].pair;
    undefine write_back[s].overwritten;
  end;
  combine.busy := false;
  undefine combine.count;
  undefine combine.base;
  undefine combine.replica;
  undefine combine.reads;
  undefine combine.first;
  undefine combine.stalls;
  writer.state := ALIGNED;
  writer.position := 0;
  writer.queued := 0;
  writer.since_word := 0;
  writer.reset_since_swap := false;
  for p: pair_t do
    written[p] := p / BLOCK_PAIRS = 0;
    cancelled[p] := false;
    combine_read[p] := false;
  end;
  read_before := false;
  read_after := false;
  last_cancel.valid := false;
  undefine last_cancel.base;
end;

function can_cancel(base: pair_t): boolean;
begin
  return !canceller.busy & !write_back[WRITE_BACK_DELAY].valid
    & eligible(base) & words_left() >= CANCEL_GUARD
    & !(INTERLOCKS & combine_reading() & combine_overlaps(base));
end;

function can_combine(base: pair_t; second: pair_t; two: boolean): boolean;
begin
  return !combine.busy
    & eligible(base) & (!two | eligible(second)) & words_left() >= COMBINE_GUARD
    & !(INTERLOCKS & canceller.busy & (overlap(canceller.base, base) | two & overlap(canceller.base, second)));
end;

-- one core cycle
--   rx: 0 no word, 1 word, 2 word with start of burst, 3 RX reset
ruleset rx: 0..3; stall: boolean do
  rule "cycle"
    (rx = 0 | rx = 3 | writer.since_word = WORD_CYCLES - 1)
    & (stall -> combine.busy & combine.reads = 0 & combine.stalls < COMBINE_STALLS)
  ==>
  var
    used: array [group_t] of boolean;
    p: pair_t;
    i: index_t;
    word: 0..BLOCK_WORDS-1;
    entry: record
      valid: boolean;
      pair: pair_t;
      overwritten: boolean;
    end;
  begin
    for g: group_t do
      used[g] := false;
    end;
    entry.valid := false;

    -- K: write-back of the pair read five cycles ago
    if write_back[WRITE_BACK_DELAY].valid then
      p := write_back[WRITE_BACK_DELAY].pair;
      assert group_of(p) = owned(OFFSET_K) "K outside its bank group";
      assert !used[group_of(p)] "two requesters on one bank group";
      used[group_of(p)] := true;
      assert !write_back[WRITE_BACK_DELAY].overwritten "write-back over a word written since its read";
      cancelled[p] := true;
    end;

    -- C: estimation and cancellation reads
    if canceller.busy then
      if canceller.step < CANCEL_READS then
        if canceller.step = 0 then
          canceller.first := (owned(OFFSET_C) + GROUPS - group_of(canceller.base)) % GROUPS;
        end;
        i := (canceller.first + canceller.step) % SLOT_PAIRS;
        p := (canceller.base + i) % PAIRS;
        assert group_of(p) = owned(OFFSET_C) "C outside its bank group";
        assert !used[group_of(p)] "two requesters on one bank group";
        used[group_of(p)] := true;
        assert written[p] "pass read a word that is not written";
        if canceller.step >= SLOT_PAIRS then
          entry.valid := true;
          entry.pair := p;
          entry.overwritten := false;
        end;
      end;
      if canceller.step = CANCEL_CYCLES - 1 then
        canceller.busy := false;
        undefine canceller.base;
        undefine canceller.step;
        undefine canceller.first;
      else
        canceller.step := canceller.step + 1;
      end;
    end;

    -- M: combine reads, a replica at a time, with a stall allowed before each
    if combine_reading() & !stall then
      if combine.reads = 0 then
        combine.first := (owned(OFFSET_M) + GROUPS - group_of(combine.base[combine.replica])) % GROUPS;
      end;
      i := (combine.first + combine.reads) % SLOT_PAIRS;
      p := (combine.base[combine.replica] + i) % PAIRS;
      assert group_of(p) = owned(OFFSET_M) "M outside its bank group";
      assert !used[group_of(p)] "two requesters on one bank group";
      used[group_of(p)] := true;
      assert written[p] "pass read a word that is not written";

      -- a read meeting an in-flight write-back sees the value before it
      for s: stage_t do
        if write_back[s].valid then
          if write_back[s].pair = p then
            assert !cancelled[p] "read returned a write-back still in flight";
          end;
        end;
      end;

      if last_cancel.valid then
        if in_range(last_cancel.base, p) then
          if cancelled[p] then
            read_after := true;
          else
            read_before := true;
          end;
        end;
      end;
      assert !(read_before & read_after) "combine mixed samples before and after a cancellation";
      combine_read[p] := true;

      if combine.reads = SLOT_PAIRS - 1 then
        if combine.replica < combine.count - 1 then
          combine.replica := combine.replica + 1;
          combine.reads := 0;
          undefine combine.first;
        else
          combine.reads := SLOT_PAIRS;
        end;
      else
        combine.reads := combine.reads + 1;
      end;
    end;
    if stall then
      combine.stalls := combine.stalls + 1;
    end;

    -- W: RX writer, one word when it owns the group of the next word
    if writer.state = ALIGNED & writer.queued > 0 then
      word := writer.position;
      p := (processing * BLOCK_PAIRS + BLOCK_PAIRS + word / 2) % PAIRS;
      if group_of(p) = owned(OFFSET_W) then
        assert !used[group_of(p)] "two requesters on one bank group";
        used[group_of(p)] := true;
        assert !(canceller.busy & in_range(canceller.base, p)) "writer hit a pair of a cancellation in flight";
        for m: 0..1 do
          if combine_reading() & m < combine.count then
            assert !(in_range(combine.base[m], p) & !combine_read[p]) "writer hit a pair that a combine will read";
          end;
        end;
        for s: stage_t do
          if write_back[s].valid then
            if write_back[s].pair = p then
              write_back[s].overwritten := true;
            end;
          end;
        end;
        written[p] := word % 2 = 1;
        writer.queued := writer.queued - 1;
        advance_writer();
      end;
    end;

    -- RX side: arrivals, start of burst and reset
    if rx = 3 then
      writer.state := UNALIGNED;
      writer.queued := 0;
      writer.reset_since_swap := true;
    elsif rx > 0 then
      if writer.state = UNALIGNED & rx = 2 then
        writer.position := ALIGN_SLOT * SLOT_PAIRS * 2;
        writer.state := WAITING;
      end;
      if writer.state = WAITING & !pass_on_filling() then
        writer.state := ALIGNED;
      end;
      switch writer.state
      case ALIGNED:
        assert writer.queued < FIFO_WORDS "RX FIFO overflow";
        writer.queued := writer.queued + 1;
      case WAITING:
        advance_writer();
      else
      end;
    end;
    if writer.state = WAITING & !pass_on_filling() then
      writer.state := ALIGNED;
    end;

    if rx = 1 | rx = 2 then
      writer.since_word := 0;
    elsif writer.since_word < WORD_CYCLES - 1 then
      writer.since_word := writer.since_word + 1;
    end;

    -- pipeline and rotation advance
    for s: stage_t do
      if s < WRITE_BACK_DELAY then
        write_back[WRITE_BACK_DELAY + 1 - s] := write_back[WRITE_BACK_DELAY - s];
      end;
    end;
    if entry.valid then
      write_back[1] := entry;
    else
      write_back[1].valid := false;
      undefine write_back[1].pair;
      undefine write_back[1].overwritten;
    end;
    t := (t + 1) % GROUPS;

    -- ghost history is dropped once no pass can still meet it
    if !canceller.busy & !write_back[WRITE_BACK_DELAY].valid & !combine_reading() & last_cancel.valid then
      last_cancel.valid := false;
      undefine last_cancel.base;
      for q: pair_t do
        cancelled[q] := false;
      end;
    end;

    if combine.busy & !combine_reading() then
      combine.busy := false;
      undefine combine.count;
      undefine combine.base;
      undefine combine.replica;
      undefine combine.reads;
      undefine combine.first;
      undefine combine.stalls;
      for q: pair_t do
        combine_read[q] := false;
      end;
      read_before := false;
      read_after := false;
    end;

  end;
end;

-- scheduler, a start takes its first read in the next cycle

ruleset slot: slot_t; offset: offset_t do
  rule "start cancellation"
    can_cancel((processing * BLOCK_PAIRS + slot * SLOT_PAIRS + offset) % PAIRS)
  ==>
  begin
    canceller.busy := true;
    canceller.base := (processing * BLOCK_PAIRS + slot * SLOT_PAIRS + offset) % PAIRS;
    canceller.step := 0;
    last_cancel.valid := true;
    last_cancel.base := canceller.base;
    for q: pair_t do
      cancelled[q] := false;
    end;
    read_after := false;
    read_before := false;
    for q: pair_t do
      if combine_read[q] & in_range(canceller.base, q) then
        read_before := true;
      end;
    end;
  end;
end;

-- a second replica lies in the other slot, and OFFSETS as its offset means none
ruleset slot: slot_t; offset: offset_t; second: 0..OFFSETS do
  rule "start combine"
    can_combine((processing * BLOCK_PAIRS + slot * SLOT_PAIRS + offset) % PAIRS,
                (processing * BLOCK_PAIRS + (1 - slot) * SLOT_PAIRS + second % OFFSETS) % PAIRS,
                second < OFFSETS)
  ==>
  begin
    combine.busy := true;
    combine.base[0] := (processing * BLOCK_PAIRS + slot * SLOT_PAIRS + offset) % PAIRS;
    if second < OFFSETS then
      combine.count := 2;
      combine.base[1] := (processing * BLOCK_PAIRS + (1 - slot) * SLOT_PAIRS + second) % PAIRS;
    else
      combine.count := 1;
      undefine combine.base[1];
    end;
    combine.replica := 0;
    combine.reads := 0;
    undefine combine.first;
    combine.stalls := 0;
    read_before := false;
    read_after := false;
  end;
end;

-- passes end by their own counters, so this rules out a writer that never resumes
invariant "the writer waits only for a pass on the filling block"
  writer.state = WAITING -> pass_on_filling();
