// Revised work ledger
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "pipeline.h"
#include "walker.h"

namespace pilcomayo {

enum class LedgerKind { release, revised };

namespace revised {

// Clock periods and the lane between a pipeline and the arbiter
const int64_t MEMORY_TICKS = 36;
const int64_t LANE_SLICES = 3;

// Chunks of a span as the tag stage counts them, the miss FIFO credits, and the requests
// that may wait ungranted while the entry issues: the request queue less the 18 stages ahead
// of it, the lane's three slices, crossing FIFO and head buffer
const int64_t CHUNK_FRAGMENTS = 8;
const int64_t CREDIT_FRAGMENTS = 64;
const int64_t CREDIT_CHUNKS = CREDIT_FRAGMENTS / CHUNK_FRAGMENTS;
const int64_t ROOM_WORDS = (32 - 18) + 3 + 16 + 2;

// Texel bus: five read slots of 40 ticks in every window of 200 ticks
const int64_t SLOT_TICKS = 40;
const int64_t WINDOW_SLOTS = 5;
const int64_t WINDOW_TICKS = SLOT_TICKS * WINDOW_SLOTS;

// Fixed latencies of the pipeline and its lane
const int64_t REQUEST_TICKS = (20 + LANE_SLICES) * RENDER_TICKS + 5 * MEMORY_TICKS;
const int64_t BUS_SLACK_TICKS = 6 * MEMORY_TICKS;
const int64_t RETURN_TICKS =
    7 * MEMORY_TICKS + (3 + LANE_SLICES + 2) * RENDER_TICKS + BUS_SLACK_TICKS;
const int64_t HIT_TICKS = 20 * RENDER_TICKS;
const int64_t CREDIT_TICKS = RENDER_TICKS;
const int64_t FIRST_TICKS = 12 * RENDER_TICKS;
const int64_t ITEM_TICKS = 10 * RENDER_TICKS;
const int64_t DRAIN_TICKS = 8 * RENDER_TICKS;
const int64_t SKIP_TICKS = 12 * RENDER_TICKS;

// Paced pipelines may still run behind their clocks by the older words of four windows,
// which can reach the bus up to a chunk and a crossing ahead of their own windows
const int64_t PACE_SLACK_TICKS = 4 * WINDOW_SLOTS * SLOT_TICKS;

// Worst case of a span that starts with a full miss FIFO and misses on every fragment
const int64_t BACKLOG_TICKS = CREDIT_FRAGMENTS * SLOT_TICKS;
const int64_t WORST_TICKS = ITEM_TICKS + BACKLOG_TICKS + REQUEST_TICKS + 2 * SLOT_TICKS + RETURN_TICKS +
                            (CHUNK_FRAGMENTS - 1) * RENDER_TICKS + CREDIT_TICKS + DRAIN_TICKS + SKIP_TICKS +
                            PACE_SLACK_TICKS;

// Frame start, which also covers the sweep after a reset or a flush in mid-pair
const int64_t START_TICKS = 120000;

// Walker charges
const int64_t PAIR_CYCLES = 96;
const int64_t MERGE_CYCLES = 3;
const int64_t ENTRY_CYCLES = 4;
const int64_t WRITE_CYCLES = 7;
const int64_t LOAD_TICKS = 1383;
const int64_t SETTLE_TICKS = FIRST_TICKS + SKIP_TICKS + DRAIN_TICKS + PACE_SLACK_TICKS;
const int64_t WALK_MAX_TICKS =
    RENDER_TICKS * (PAIR_CYCLES + MERGE_CYCLES * (4 * ACTIVE_LIMIT + 2) + ENTRY_CYCLES * 2 * ACTIVE_LIMIT +
                    WRITE_CYCLES * (2 * ACTIVE_LIMIT + 1)) +
    LOAD_TICKS * 2 * ACTIVE_LIMIT;

// Walker charge of a pair (A_j) in ticks
int64_t walk_ticks(const WalkCounts &counts, int spans);

// Deadline of pair j (D_j); pairs before pair 0 have none
int64_t deadline(int64_t pair);

// Slots of the texel bus, handed out in pair order
class BusTable {
public:
    void clear() { used_.clear(); }

    // Place words of one pair in order, in windows that still have a slot after
    // `arrival` for every word placed there, and none in a window before the pair's
    // previous word. Returns the end of the last word's window; `ends` receives the
    // window end of every word.
    int64_t place(int64_t arrival, int64_t words, int64_t &previous_window, std::vector<int64_t> *ends = nullptr);

    // Words placed in a window
    int used(int64_t window) const;

private:
    std::vector<uint8_t> used_;
};

// Times of one chunk of a pair
struct ChunkTimes {
    int64_t start = 0;
    int64_t issue_end = 0;
    int64_t bus_end = 0;
    int64_t departure = 0;
    int64_t fragments = 0;
    int64_t misses = 0;
};

// First drop of a frame, in pair and span order
struct FirstDrop {
    int pair = 0;
    int span = 0;
    int line = 0;
};

class Ledger {
public:
    void begin_frame(int lines, int lines_total);

    // Whole pair from its spans; the L1 of the pipeline is looked up for every kept
    // fragment in order. Returns the kept span count.
    int charge_pair(int pair, const WalkCounts &counts, const std::vector<Span> &spans, LedgerPair &summary,
                    std::vector<LedgerSpan> *detail = nullptr);

    // Whether the walker may walk pair j; once it may not, no later pair is walked
    bool may_walk(int pair);

    // Pair that the walker did not walk: only its end item
    void charge_unwalked(int pair, LedgerPair &summary);

    // Step interface: begin the pair, offer each span in order and give the chunk counts
    // of every kept one, then end the pair
    void begin_pair(int pair, const WalkCounts &counts, int spans);
    bool offer_span(int line, int64_t length, LedgerSpan *detail = nullptr);
    void add_chunk(int64_t fragments, int64_t misses);
    void end_pair(LedgerPair &summary, std::vector<LedgerSpan> *detail = nullptr);

    bool time_overflow() const { return drop_seen_; }
    int time_line() const { return first_drop_.line; }
    const FirstDrop &first_drop() const { return first_drop_; }
    const std::vector<ChunkTimes> &chunks() const { return chunks_; }
    const BusTable &bus() const { return bus_; }
    int64_t walker_bound() const { return walker_bound_; }

private:
    int64_t queue_bound(int pair) const;
    int64_t entry_free(int64_t chunk) const;
    void record_drop(int pair, int span, int line);
    void close_span();

    int lines_ = 480;
    int lines_total_ = 525;
    TexelCache caches_[4];
    BusTable bus_;

    // Pair-chained values of the sequencer
    int64_t pipeline_free_[4] = {START_TICKS, START_TICKS, START_TICKS, START_TICKS};
    int64_t walker_free_ = START_TICKS;
    int64_t walker_bound_ = START_TICKS;
    int64_t post_line_ = 0;
    bool walking_ = true;
    std::vector<int64_t> post_free_;
    std::vector<int64_t> finish_;
    std::vector<int64_t> emitted_;
    std::vector<int64_t> starts_;
    std::vector<int64_t> bound_;

    // Pair in progress
    int pair_ = 0;
    int pipeline_ = 0;
    int64_t start_ = 0;
    int64_t deadline_ = 0;
    int64_t older_deadline_ = 0;
    bool late_ = false;
    bool dropping_ = false;
    int spans_ = 0;
    int offered_ = 0;
    int kept_ = 0;
    int64_t span_start_ = 0;
    int64_t previous_start_ = 0;
    int64_t previous_end_ = 0;
    int64_t bus_previous_ = 0;
    int64_t drop_start_ = 0;
    int64_t pair_fragments_ = 0;
    int64_t pair_words_ = 0;
    std::vector<ChunkTimes> chunks_;
    std::vector<int64_t> word_end_;
    std::vector<int64_t> span_finish_;
    std::vector<int64_t> span_words_;
    std::vector<int64_t> span_first_chunk_;
    LedgerPair summary_;

    bool drop_seen_ = false;
    FirstDrop first_drop_;
};

} // namespace revised

} // namespace pilcomayo
