// Work ledger

#include "walker.h"

#include <algorithm>
#include <cstdlib>

#include "pipeline.h"

namespace pilcomayo {

int64_t span_texel_words(const Span &span)
{
    if (span.format == 0)
        return 0;
    BlockShape shape = block_shape(span.format);
    PixelSample first = sample_pixel(span, 0);
    PixelSample last = sample_pixel(span, static_cast<int64_t>(span.x_end) - span.x_first - 1);

    // Block coordinates before wrapping, rounded toward minus infinity
    int64_t bx0 = first.tu >> shape.width_log2;
    int64_t by0 = first.tv >> shape.height_log2;
    int64_t bx1 = last.tu >> shape.width_log2;
    int64_t by1 = last.tv >> shape.height_log2;
    return std::llabs(bx1 - bx0) + std::llabs(by1 - by0) + 1 + 2;
}

int64_t span_fetch_words(const Span &span)
{
    return std::min(span_texel_words(span), static_cast<int64_t>(span.x_end) - span.x_first);
}

int64_t walk_cycles(const WalkCounts &counts)
{
    return PAIR_CYCLES + MERGE_CYCLES * (counts.carry + counts.first_line) + LOAD_CYCLES * counts.loaded +
           REFUSE_CYCLES * counts.refused + EMIT_CYCLES * counts.union_entries;
}

void Ledger::begin_frame()
{
    for (auto &p : pipeline_free_)
        p = START_TICKS;
    walker_free_ = START_TICKS;
    post_line_ = 0;
    post_free_.clear();
    finish_.clear();
    kept_.clear();
    late_.clear();
    time_overflow_ = false;
    time_line_ = 0;
}

int Ledger::charge_pair(int pair, const WalkCounts &counts, const std::vector<Span> &spans, LedgerPair &summary,
                        std::vector<LedgerSpan> *detail)
{
    const int64_t T = LINE_TICKS;
    int64_t j = pair;
    int k = pair & 3;
    auto earlier = [j](const std::vector<int64_t> &values, int64_t back) -> int64_t {
        int64_t index = j - back;
        return (index >= 0 && index < static_cast<int64_t>(values.size())) ? values[index] : 0;
    };

    // Walker, waiting for queue room where the pair may not fit
    int64_t older = 0;
    for (int64_t i = 0; i <= j - 5; ++i)
        older = std::max(older, finish_[i]);
    int64_t unions = counts.union_entries;
    int64_t queue = (earlier(kept_, 4) + 2 * unions + 2 <= QUEUE_ITEMS) ? older : pipeline_free_[k];
    walker_free_ = std::max(walker_free_, queue) + walk_cycles(counts) * RENDER_TICKS;

    // Pipeline start and deadline
    int64_t release = (2 * j + 1 >= 32) ? (2 * j + 2) * T : 0;
    int64_t free = earlier(post_free_, 4);
    int64_t start = std::max(std::max(pipeline_free_[k], walker_free_), std::max(release, free));
    int64_t deadline = (2 * j + 31) * T - 2 * PP_TICKS;

    // Words that the three older pairs can still fetch after the start
    int64_t interference = WINDOW_TICKS;
    for (int64_t back = 1; back <= 3; ++back) {
        int64_t index = j - back;
        if (index >= 0 && finish_[index] > start)
            interference += BUS_TICKS * (late_[index][back - 1] + FLIGHT_WORDS);
    }

    // Earliest starts of the next three pairs, past which this pair's words count
    int64_t later_start[3];
    for (int64_t ahead = 1; ahead <= 3; ++ahead) {
        int64_t next = j + ahead;
        int64_t next_release = (2 * next + 1 >= 32) ? (2 * next + 2) * T : 0;
        int64_t next_free = earlier(post_free_, 4 - ahead);
        later_start[ahead - 1] = std::max(next_release, next_free);
    }

    summary = LedgerPair();
    summary.pair = pair;
    summary.pipeline = k;
    summary.release = release;
    summary.free = free;
    summary.start = start;
    summary.deadline = deadline;
    summary.walker = walker_free_;
    summary.interference = interference;
    int64_t pair_start = start;
    start = std::min(start + interference, START_LIMIT);

    if (detail)
        detail->assign(spans.size(), LedgerSpan());

    // Drop the whole pair when even an empty pair would finish late. Line 2j - 1 is then the
    // first line hit, because post needs line 2j before it can finish it.
    bool late_pair = pair_start + LATENCY_TICKS > deadline;
    if (late_pair) {
        if (!time_overflow_) {
            time_overflow_ = true;
            time_line_ = std::max(2 * pair - 1, 0);
        }
        if (detail)
            for (size_t m = 0; m < spans.size(); ++m) {
                (*detail)[m].dropped = true;
                (*detail)[m].words = span_texel_words(spans[m]);
            }
    }

    int kept = 0;
    int64_t late[3] = {0, 0, 0};
    for (size_t n = 0; n < spans.size() && !late_pair; ++n) {
        const Span &span = spans[n];
        int64_t end = start + (static_cast<int64_t>(span.x_end) - span.x_first + SPAN_CYCLES) * RENDER_TICKS;
        if (detail) {
            (*detail)[n].start = start;
            (*detail)[n].end = end;
            (*detail)[n].finish = end + LATENCY_TICKS;
            (*detail)[n].slack = deadline - end - LATENCY_TICKS;
            (*detail)[n].words = span_texel_words(span);
            (*detail)[n].evaluated = true;
        }
        if (end + LATENCY_TICKS > deadline) {
            if (!time_overflow_) {
                time_overflow_ = true;
                time_line_ = static_cast<int>(span.y);
            }
            if (detail)
                for (size_t m = n; m < spans.size(); ++m) {
                    (*detail)[m].dropped = true;
                    (*detail)[m].words = span_texel_words(spans[m]);
                }
            break;
        }
        start = end;
        for (int ahead = 0; ahead < 3; ++ahead)
            if (end > later_start[ahead])
                late[ahead] += span_fetch_words(span);
        ++kept;
    }

    // A pair that keeps no span issues no fragment and suffers no interference
    if (kept == 0)
        start = pair_start;
    pipeline_free_[k] = start + LATENCY_TICKS;
    if (static_cast<int64_t>(finish_.size()) <= j) {
        finish_.resize(j + 1, 0);
        kept_.resize(j + 1, 0);
        late_.resize(j + 1);
        post_free_.resize(j + 1, 0);
    }
    finish_[j] = start + LATENCY_TICKS;

    // Post's line time: line 2j - 1 once line 2j has arrived, then line 2j, which copies 2j + 1
    auto gate = [T](int64_t line) -> int64_t { return (line >= 32) ? (line + 1) * T : 0; };
    int64_t odd_done = std::max(std::max(post_line_, finish_[j]), gate(2 * j - 1)) + PP_TICKS;
    post_line_ = std::max(odd_done, gate(2 * j)) + PP_TICKS;
    post_free_[j] = post_line_;
    kept_[j] = kept;
    for (int ahead = 0; ahead < 3; ++ahead)
        late_[j][ahead] = late[ahead];
    summary.finish = finish_[j];
    summary.kept = kept;
    summary.dropped = static_cast<int>(spans.size()) - kept;
    return kept;
}

} // namespace pilcomayo
