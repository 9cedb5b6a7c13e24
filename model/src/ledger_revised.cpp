// Revised work ledger

#include "ledger_revised.h"

#include <algorithm>
#include <stdexcept>

namespace pilcomayo {
namespace revised {

namespace {

// Far beyond any deadline of a frame; a time past it is a ledger fault
const int64_t WINDOW_LIMIT = int64_t(1) << 22;

int64_t release_time(int64_t pair)
{
    return (2 * pair + 1 >= 32) ? (2 * pair + 2) * LINE_TICKS : 0;
}

int64_t gate(int64_t line)
{
    return (line >= 32) ? (line + 1) * LINE_TICKS : 0;
}

} // namespace

int64_t walk_ticks(const WalkCounts &counts, int spans)
{
    int64_t merged = counts.carry + counts.first_line + counts.loaded + counts.cut_lines;
    int64_t cycles = PAIR_CYCLES + MERGE_CYCLES * merged + ENTRY_CYCLES * counts.union_entries +
                     WRITE_CYCLES * (static_cast<int64_t>(spans) + 1);
    return RENDER_TICKS * cycles + LOAD_TICKS * counts.loaded;
}

int64_t deadline(int64_t pair)
{
    return pair < 0 ? 0 : (2 * pair + 31) * LINE_TICKS - 2 * PP_TICKS;
}

int BusTable::used(int64_t window) const
{
    return (window >= 0 && window < static_cast<int64_t>(used_.size())) ? used_[window] : 0;
}

int64_t BusTable::place(int64_t arrival, int64_t words, int64_t &previous_window, std::vector<int64_t> *ends)
{
    arrival = std::max<int64_t>(arrival, 0);
    int64_t window = std::max(arrival / WINDOW_TICKS, previous_window);
    for (int64_t n = 0; n < words; ++n) {
        for (;;) {
            if (window >= WINDOW_LIMIT)
                throw std::runtime_error("revised ledger: texel bus slot beyond the frame");
            if (window >= static_cast<int64_t>(used_.size()))
                used_.resize(window + 4096, 0);

            // Older words of the window may all fall after the arrival
            int64_t from = std::max<int64_t>(arrival - window * WINDOW_TICKS, 0);
            int64_t slots = WINDOW_SLOTS - (from + SLOT_TICKS - 1) / SLOT_TICKS;
            if (used_[window] < slots)
                break;
            ++window;
        }
        ++used_[window];
        if (ends)
            ends->push_back((window + 1) * WINDOW_TICKS);
    }
    previous_window = window;
    return (window + 1) * WINDOW_TICKS;
}

void Ledger::begin_frame(int lines, int lines_total)
{
    lines_ = lines;
    lines_total_ = lines_total;
    for (TexelCache &cache : caches_)
        cache.invalidate();
    bus_.clear();
    for (int64_t &free : pipeline_free_)
        free = START_TICKS;
    walker_free_ = START_TICKS;
    walker_bound_ = START_TICKS;
    post_line_ = 0;
    walking_ = true;
    post_free_.clear();
    finish_.clear();
    emitted_.clear();
    starts_.clear();
    bound_.clear();
    drop_seen_ = false;
    first_drop_ = FirstDrop();
}

void Ledger::record_drop(int pair, int span, int line)
{
    if (drop_seen_)
        return;
    drop_seen_ = true;
    first_drop_.pair = pair;
    first_drop_.span = span;
    first_drop_.line = line;
}

int64_t Ledger::queue_bound(int pair) const
{
    int64_t bound = 0;
    for (int64_t i = 0; i <= static_cast<int64_t>(pair) - 4 && i < static_cast<int64_t>(bound_.size()); ++i)
        bound = std::max(bound, bound_[i]);
    return bound;
}

bool Ledger::may_walk(int pair)
{
    // Stop the walk for good when the walker's bound could pass the last line period
    if (walking_) {
        int64_t bound = std::max(walker_bound_, queue_bound(pair)) + WALK_MAX_TICKS;
        if (bound > static_cast<int64_t>(lines_total_ - 1) * LINE_TICKS)
            walking_ = false;
    }
    return walking_;
}

void Ledger::begin_pair(int pair, const WalkCounts &counts, int spans)
{
    const int64_t j = pair;
    pair_ = pair;
    pipeline_ = pair & 3;
    spans_ = spans;
    offered_ = 0;
    kept_ = 0;
    dropping_ = false;
    pair_fragments_ = 0;
    pair_words_ = 0;
    bus_previous_ = 0;
    chunks_.clear();
    word_end_.clear();
    span_finish_.clear();
    span_words_.clear();
    span_first_chunk_.clear();
    summary_ = LedgerPair();
    summary_.walked = walking_;

    auto earlier = [j](const std::vector<int64_t> &values, int64_t back) -> int64_t {
        int64_t index = j - back;
        return (index >= 0 && index < static_cast<int64_t>(values.size())) ? values[index] : 0;
    };

    // Walker, after pipeline k has started pair j - 4 and, where both pairs may not fit
    // in the queue, finished it
    int64_t queue = earlier(starts_, 4);
    for (int64_t i = 0; i <= j - 5 && i < static_cast<int64_t>(finish_.size()); ++i)
        queue = std::max(queue, finish_[i]);
    if (earlier(emitted_, 4) + 1 + spans + 1 > QUEUE_ITEMS)
        queue = std::max(queue, pipeline_free_[pipeline_]);
    int64_t work = walking_ ? walk_ticks(counts, spans) : RENDER_TICKS * WRITE_CYCLES;
    walker_free_ = std::max(walker_free_, queue) + work;
    walker_bound_ = std::max(walker_bound_, queue_bound(pair)) + work;
    if (walker_free_ > walker_bound_)
        throw std::logic_error("revised ledger: walker time above its bound");

    // Pipeline start and deadlines
    int64_t release = release_time(j);
    int64_t free = earlier(post_free_, 4);
    start_ = std::max(std::max(pipeline_free_[pipeline_], walker_free_), std::max(release, free));
    deadline_ = deadline(j);
    older_deadline_ = deadline(j - 1);
    previous_start_ = 0;
    previous_end_ = 0;
    span_start_ = start_ + FIRST_TICKS;

    summary_.pair = pair;
    summary_.pipeline = pipeline_;
    summary_.release = release;
    summary_.free = free;
    summary_.start = start_;
    summary_.deadline = deadline_;
    summary_.walker = walker_free_;
    summary_.older_deadline = older_deadline_;

    // A pair that cannot even skip its items in time is dropped whole; line 2j - 1
    // is the line hit, because post needs line 2j before it can finish it
    late_ = start_ + SETTLE_TICKS > deadline_;
    if (!walking_)
        record_drop(pair, 0, 2 * pair);
    else if (late_)
        record_drop(pair, 0, std::max(2 * pair - 1, 0));
}

int64_t Ledger::entry_free(int64_t chunk) const
{
    // Credits of the chunk eight back, and room for the requests still waiting
    int64_t free = 0;
    if (chunk >= CREDIT_CHUNKS)
        free = chunks_[chunk - CREDIT_CHUNKS].departure + CREDIT_TICKS;
    int64_t waiting = static_cast<int64_t>(word_end_.size()) - ROOM_WORDS;
    if (waiting > 0)
        free = std::max(free, word_end_[waiting - 1] + BUS_SLACK_TICKS + RENDER_TICKS);
    return free;
}

bool Ledger::offer_span(int line, int64_t length, LedgerSpan *detail)
{
    close_span();
    int index = offered_++;
    if (detail)
        *detail = LedgerSpan();
    if (late_ || dropping_ || !walking_) {
        if (detail)
            detail->dropped = true;
        return false;
    }

    // Start of the span's first chunk: the item, the previous span and the credits
    int64_t start = (index == 0) ? start_ + FIRST_TICKS : std::max(previous_end_, previous_start_ + ITEM_TICKS);
    int64_t chunk = static_cast<int64_t>(chunks_.size());
    start = std::max(start, entry_free(chunk));

    // Keep the span when it meets the deadline missing on every fragment after the older pairs
    bool keep = std::max(start, older_deadline_) + WORST_TICKS + RENDER_TICKS * length <= deadline_;
    if (detail) {
        detail->start = start;
        detail->evaluated = true;
        detail->dropped = !keep;
    }
    if (!keep) {
        dropping_ = true;
        drop_start_ = start;
        record_drop(pair_, index, line);
        return false;
    }
    span_start_ = start;
    span_first_chunk_.push_back(chunk);
    span_finish_.push_back(-1);
    span_words_.push_back(0);
    ++kept_;
    return true;
}

void Ledger::add_chunk(int64_t fragments, int64_t misses)
{
    if (span_first_chunk_.empty() || fragments <= 0 || fragments > CHUNK_FRAGMENTS || misses < 0 ||
        misses > fragments)
        throw std::logic_error("revised ledger: bad chunk");
    int64_t c = static_cast<int64_t>(chunks_.size());
    ChunkTimes chunk;
    chunk.fragments = fragments;
    chunk.misses = misses;

    // Issue after the previous chunk and after the credits of the chunk eight back
    if (c == span_first_chunk_.back())
        chunk.start = span_start_;
    else
        chunk.start = std::max(chunks_[c - 1].issue_end, entry_free(c));
    chunk.issue_end = chunk.start + RENDER_TICKS * fragments;

    // Words from the last fragment's request, in pair order on the bus
    int64_t departure = chunk.issue_end + HIT_TICKS;
    if (c > 0)
        departure = std::max(departure, chunks_[c - 1].departure + RENDER_TICKS * fragments);
    if (misses > 0) {
        int64_t arrival = chunk.issue_end - RENDER_TICKS + REQUEST_TICKS;
        chunk.bus_end = bus_.place(arrival, misses, bus_previous_, &word_end_);
        departure = std::max(departure, chunk.bus_end + RETURN_TICKS + RENDER_TICKS * (fragments - misses) +
                                            (RENDER_TICKS - MEMORY_TICKS) * (misses - 1));
    }
    chunk.departure = departure;
    chunks_.push_back(chunk);
    pair_fragments_ += fragments;
    pair_words_ += misses;
    span_words_.back() += misses;
}

void Ledger::close_span()
{
    if (span_first_chunk_.empty() || span_finish_.back() >= 0)
        return;
    int64_t first = span_first_chunk_.back();
    if (static_cast<int64_t>(chunks_.size()) <= first)
        throw std::logic_error("revised ledger: kept span without chunks");
    const ChunkTimes &last = chunks_.back();
    span_finish_.back() = last.departure + DRAIN_TICKS + PACE_SLACK_TICKS;
    previous_start_ = chunks_[first].start;
    previous_end_ = last.issue_end;
}

void Ledger::end_pair(LedgerPair &summary, std::vector<LedgerSpan> *detail)
{
    close_span();

    // Finish: the last pixel and the pair end item, after skipping dropped items
    int64_t finish = start_ + FIRST_TICKS + DRAIN_TICKS;
    if (late_ || !walking_)
        finish = start_ + FIRST_TICKS + SKIP_TICKS + DRAIN_TICKS;
    if (!chunks_.empty())
        finish = std::max(finish, chunks_.back().departure + DRAIN_TICKS);
    if (dropping_)
        finish = std::max(finish, drop_start_ + SKIP_TICKS + DRAIN_TICKS);
    finish += PACE_SLACK_TICKS;
    if (!late_ && walking_ && finish > deadline_)
        throw std::logic_error("revised ledger: a kept pair finishes after its deadline");

    const int64_t j = pair_;
    pipeline_free_[pipeline_] = finish;
    if (static_cast<int64_t>(finish_.size()) <= j) {
        finish_.resize(j + 1, 0);
        emitted_.resize(j + 1, 0);
        post_free_.resize(j + 1, 0);
        starts_.resize(j + 1, 0);
        bound_.resize(j + 1, 0);
    }
    finish_[j] = finish;
    emitted_[j] = walking_ ? spans_ : 0;
    starts_[j] = start_;
    bound_[j] = (late_ || !walking_) ? finish : deadline_;

    // Post's line time: line 2j - 1 once line 2j has arrived, then line 2j
    int64_t odd_done = std::max(std::max(post_line_, finish), gate(2 * j - 1)) + PP_TICKS;
    post_line_ = std::max(odd_done, gate(2 * j)) + PP_TICKS;
    post_free_[j] = post_line_;

    summary_.finish = finish;
    summary_.kept = kept_;
    summary_.dropped = spans_ - kept_;
    summary_.late = late_;
    summary_.fragments = pair_fragments_;
    summary_.words = pair_words_;
    summary = summary_;

    if (detail) {
        size_t kept = 0;
        for (LedgerSpan &span : *detail) {
            if (!span.evaluated || span.dropped)
                continue;
            int64_t first = span_first_chunk_[kept];
            int64_t last = (kept + 1 < span_first_chunk_.size()) ? span_first_chunk_[kept + 1] - 1
                                                                  : static_cast<int64_t>(chunks_.size()) - 1;
            span.end = chunks_[last].issue_end;
            span.finish = span_finish_[kept];
            span.slack = deadline_ - span.finish;
            span.words = span_words_[kept];
            if (chunks_[first].start != span.start)
                throw std::logic_error("revised ledger: span start moved");
            ++kept;
        }
    }
}

void Ledger::charge_unwalked(int pair, LedgerPair &summary)
{
    begin_pair(pair, WalkCounts(), 0);
    end_pair(summary);
}

int Ledger::charge_pair(int pair, const WalkCounts &counts, const std::vector<Span> &spans, LedgerPair &summary,
                        std::vector<LedgerSpan> *detail)
{
    begin_pair(pair, counts, static_cast<int>(spans.size()));
    if (detail)
        detail->assign(spans.size(), LedgerSpan());
    TexelCache &cache = caches_[pair & 3];
    for (size_t n = 0; n < spans.size(); ++n) {
        const Span &span = spans[n];
        int64_t length = static_cast<int64_t>(span.x_end) - span.x_first;
        if (!offer_span(static_cast<int>(span.y), length, detail ? &(*detail)[n] : nullptr))
            continue;

        // Look up every fragment in order, as the tag stage does, and count misses per chunk
        int64_t Q = span.Q_start, U = span.U_start, V = span.V_start, I = span.I_start;
        int64_t in_chunk = 0, misses = 0;
        for (int64_t x = 0; x < length; ++x) {
            if (span.format != 0) {
                PixelSample sample = sample_accumulators(Q, U, V, I, span.ps);
                TexelAddress address = texel_address(span, sample.tu, sample.tv);
                if (!cache.lookup(address.word))
                    ++misses;
                Q = wrap_signed(Q + span.dQdx, 48);
                U = wrap_signed(U + span.dUdx, 48);
                V = wrap_signed(V + span.dVdx, 48);
            }
            if (++in_chunk == CHUNK_FRAGMENTS || x + 1 == length) {
                add_chunk(in_chunk, misses);
                in_chunk = 0;
                misses = 0;
            }
        }
    }
    end_pair(summary, detail);
    return summary.kept;
}

} // namespace revised
} // namespace pilcomayo
