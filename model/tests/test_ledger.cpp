// Work ledger tests

#include "bridge.h"

namespace mtest {
namespace {

const char *const group = "ledger";
const int64_t T = ref::line_ticks;

// Untextured span of a given length, so its charge is pixels only
ref::Span flat_span(int64_t y, int64_t x_first, int64_t length)
{
    ref::Span span;
    span.y = y;
    span.x_first = x_first;
    span.x_end = x_first + length;
    span.start[0] = int64_t(1) << 32;
    return span;
}

// Span of pipeline/sample_hand: 100 pixels, charge 65, 40 or 34 words for formats 1 to 3
ref::Span sampled_span(int64_t y, int format)
{
    ref::Span span = flat_span(y, 100, 100);
    span.format = format;
    span.ps = 3;
    span.ddx[1] = 16 << 16;
    span.start[2] = -(int64_t(640) << 16);
    span.ddx[2] = -(4 << 16);
    return span;
}

// 16-bit span of 800 pixels charged `words` words: q = 2^16, so u16 is close to u, and the
// last texel sits in the middle of block words - 3
ref::Span heavy_span(int64_t y, int64_t words)
{
    ref::Span span = flat_span(y, 0, 800);
    span.format = 1;
    span.width_code = 7;
    int64_t u_end = 32 * (words - 3) + 16;
    span.ddx[1] = (u_end << 16) / 799;
    return span;
}

struct Run {
    std::vector<ref::PairResult> expected;
    bool overflow = false;
    int64_t first_line = 0;
};

// Charge a whole frame through the model and the reference, comparing every pair and span
Run compare_frame(const std::vector<std::vector<ref::Span>> &pairs, const std::string &context,
                  bool release_rule = true, const std::vector<ref::Work> *works = nullptr)
{
    model::Ledger ledger;
    ledger.begin_frame();
    ref::Ledger expected(release_rule);
    Run run;
    for (size_t j = 0; j < pairs.size(); ++j) {
        std::vector<model::Span> spans;
        std::vector<ref::Charge> charges;
        for (const ref::Span &span : pairs[j]) {
            spans.push_back(to_model(span));
            charges.push_back(ref::Charge{span.y, span.x_end - span.x_first, ref::span_words(span)});
        }
        ref::Work work = works ? (*works)[j] : ref::Work();
        model::WalkCounts counts;
        counts.carry = static_cast<int>(work.carry);
        counts.first_line = static_cast<int>(work.first);
        counts.loaded = static_cast<int>(work.loaded);
        counts.refused = static_cast<int>(work.refused);
        counts.union_entries = static_cast<int>(work.united);
        model::LedgerPair summary;
        std::vector<model::LedgerSpan> detail;
        int kept = ledger.charge_pair(static_cast<int>(j), counts, spans, summary, &detail);
        ref::PairResult expected_pair = expected.pair(static_cast<int>(j), work, charges);
        run.expected.push_back(expected_pair);
        std::string at = context + " pair " + std::to_string(j);
        CHECK_EQ_AT(kept, expected_pair.kept, at);
        CHECK_EQ_AT(summary.pair, static_cast<int>(j), at);
        CHECK_EQ_AT(summary.pipeline, static_cast<int>(j % 4), at);
        CHECK_EQ_AT(summary.release, expected_pair.release, at);
        CHECK_EQ_AT(summary.free, expected_pair.free, at);
        CHECK_EQ_AT(summary.start, expected_pair.start, at);
        CHECK_EQ_AT(summary.finish, expected_pair.finish, at);
        CHECK_EQ_AT(summary.deadline, expected_pair.deadline, at);
        CHECK_EQ_AT(summary.walker, expected_pair.walker, at);
        CHECK_EQ_AT(summary.interference, expected_pair.interference, at);
        CHECK_EQ_AT(summary.kept, expected_pair.kept, at);
        CHECK_EQ_AT(summary.dropped, static_cast<int>(spans.size()) - expected_pair.kept, at);
        CHECK_EQ_AT(detail.size(), spans.size(), at);
        for (size_t k = 0; k < detail.size() && k < spans.size(); ++k) {
            std::string where = at + " span " + std::to_string(k);
            bool evaluated = expected_pair.span_start[k] >= 0;
            CHECK_EQ_AT(detail[k].dropped, static_cast<int>(k) >= expected_pair.kept, where);
            CHECK_EQ_AT(detail[k].evaluated, evaluated, where);
            if (evaluated) {
                CHECK_EQ_AT(detail[k].start, expected_pair.span_start[k], where);
                CHECK_EQ_AT(detail[k].end, expected_pair.span_end[k], where);
                CHECK_EQ_AT(detail[k].words, charges[k].words, where);
            }
        }
    }
    CHECK_EQ_AT(ledger.time_overflow(), expected.overflow, context);
    if (expected.overflow)
        CHECK_EQ_AT(ledger.time_line(), expected.first_line, context);
    run.overflow = expected.overflow;
    run.first_line = expected.first_line;
    return run;
}

} // namespace

MTEST(group, ledger_hand)
{
    // Every pair has the walker's fixed 96 cycles (4800 ticks) after START_TICKS = 80000, so
    // W = 84800, 89600, 94400, 99200, 104000 and pairs 0 to 3 start at W. I_j is 2560 plus
    // 40 * (words + 64) for each of pairs j - 1 to j - 3 that finishes after S_j, counting the
    // words of its spans that end after that pair's earliest start (0 here). Pair 0 fetches 65
    // words, pair 1 40. Pair 0: 100 pixels and 700 untextured pixels from 84800 + 2560 end at
    // 87360 + 5800 + 35800 = 128960, F_0 = 133960. Pair 1: I_1 = 2560 + 5160, F_1 = 108120.
    // Pairs 2 and 3 are empty: I_2 = 2560 + 4160 + 5160, I_3 = I_2 + 2560, and each finishes
    // LATENCY_TICKS after its start, since it issues no fragment. Pair 4 waits for
    // post to finish lines -1 and 0 of pair 0: free_4 = 133960 + 2 * 81600 = 297160, and no
    // older pair is still running then. D_j = (2j + 31) T - 163200.
    std::vector<std::vector<ref::Span>> pairs(5);
    pairs[0] = {sampled_span(0, 1), flat_span(1, 0, 700)};
    pairs[1] = {sampled_span(2, 2)};
    pairs[4] = {sampled_span(8, 3)};
    Run run = compare_frame(pairs, "hand");
    const int64_t starts[5] = {84800, 89600, 94400, 99200, 297160};
    const int64_t interference[5] = {2560, 7720, 11880, 14440, 2560};
    const int64_t finishes[5] = {133960, 108120, 99400, 104200, 310520};
    const int64_t deadlines[5] = {4256160, 4541280, 4826400, 5111520, 5396640};
    for (int j = 0; j < 5; ++j) {
        CHECK_EQ_AT(run.expected[j].start, starts[j], "pair " + std::to_string(j));
        CHECK_EQ_AT(run.expected[j].interference, interference[j], "pair " + std::to_string(j));
        CHECK_EQ_AT(run.expected[j].finish, finishes[j], "pair " + std::to_string(j));
        CHECK_EQ_AT(run.expected[j].deadline, deadlines[j], "pair " + std::to_string(j));
    }
    CHECK_EQ(run.expected[0].span_end[1], 128960);
    CHECK_EQ(run.expected[4].free, 297160);
}

MTEST(group, ledger_late_words)
{
    // Pair 16 starts at R_16 = 34 T = 4847040 with I = 2560. Its 65-word span ends at 4855400,
    // before pair 17 can start (L_17 = 36 T = 5132160), so only the 40-word span after seven
    // untextured lines (5141000 + 5800) counts for pair 17: I_17 = 2560 + 40 * (40 + 64). Pair
    // 18 starts at 38 T, after F_16 = 5151800, and sees no older word.
    std::vector<std::vector<ref::Span>> pairs(19);
    pairs[16].push_back(sampled_span(32, 1));
    for (int n = 0; n < 7; ++n)
        pairs[16].push_back(flat_span(32 + (n & 1), 0, 800));
    pairs[16].push_back(sampled_span(33, 2));
    Run run = compare_frame(pairs, "late words");
    CHECK_EQ(run.expected[16].start, 34 * T);
    CHECK_EQ(run.expected[16].span_end[0], 4855400);
    CHECK_EQ(run.expected[16].span_end[8], 5146800);
    CHECK_EQ(run.expected[16].finish, 5151800);
    CHECK_EQ(run.expected[17].start, 36 * T);
    CHECK_EQ(run.expected[17].interference, 2560 + 40 * (40 + 64));
    CHECK_EQ(run.expected[18].interference, 2560);
}

MTEST(group, ledger_post_backlog)
{
    // Pairs 13 to 16 keep 131, 127, 123 and 55 full untextured lines and finish within a few
    // hundredths of a line period, so post owes lines 25 to 32 at once. Post processes line y
    // after line y + 1 has arrived and after line y - 1, one line per PP_TICKS, and frees
    // pair 16 only with line 32. Pair 20, on pipeline 0 behind pair 16, must not start before.
    std::vector<std::vector<ref::Span>> pairs(21);
    const int counts[4] = {131, 127, 123, 55};
    for (int n = 0; n < 4; ++n)
        for (int k = 0; k < counts[n]; ++k)
            pairs[13 + n].push_back(flat_span(2 * (13 + n) + (k & 1), 0, 800));
    for (int k = 0; k < 64; ++k)
        pairs[20].push_back(flat_span(40 + (k & 1), 0, 800));
    Run run = compare_frame(pairs, "post backlog");
    for (int n = 13; n <= 16; ++n) {
        note("F_" + std::to_string(n) + " = " + std::to_string(run.expected[n].finish));
        CHECK_EQ_AT(run.expected[n].kept, counts[n - 13], "pair " + std::to_string(n));
    }

    // Schedule post line by line, with the panel's write pacing
    int64_t done = 0;
    for (int64_t y = 0; y <= 32; ++y) {
        int64_t arrived = run.expected[(y + 1) / 2].finish;
        int64_t paced = (y >= 32) ? (y + 1) * T : 0;
        done = std::max(std::max(done, arrived), paced) + ref::post_ticks;
    }
    note("post frees pair 16 at " + std::to_string(done) + ", free_20 = " + std::to_string(run.expected[20].free) +
         ", S_20 = " + std::to_string(run.expected[20].start));
    CHECK(run.expected[20].free >= done, "free_20 covers post's backlog");
    CHECK(run.expected[20].start >= done, "pair 20 starts after post frees pair 16");
}

MTEST(group, ledger_late_walker)
{
    // Six full layers on lines 0 and 1, then a bucket on line 2 with 128 records loaded and
    // 1,914 refused: A_1 = 96 + 3 * 128 + 113 * 128 + 46 * 1914 + 36 * 128 = 107596 cycles, so
    // W = S_1 is past D_1 - LATENCY_TICKS. Pair 1 is dropped whole, line 1 is the first line hit
    // because post cannot finish it without line 2, and F_1 = S_1 + LATENCY_TICKS.
    std::vector<std::vector<ref::Span>> pairs(3);
    std::vector<ref::Work> works(3);
    for (int k = 0; k < 12; ++k)
        pairs[0].push_back(flat_span(k & 1, 0, 800));
    works[1] = ref::Work{0, 128, 128, 1914, 128};
    for (int k = 0; k < 256; ++k)
        pairs[1].push_back(flat_span(2 + (k & 1), 0, 800));
    Run run = compare_frame(pairs, "late walker", true, &works);
    CHECK_EQ(ref::walker_cycles(works[1]), 107596);
    CHECK_EQ(run.expected[0].kept, 12);
    CHECK_EQ(run.expected[1].kept, 0);
    CHECK(run.expected[1].start + 5000 > run.expected[1].deadline, "pair 1 starts too late to finish");
    CHECK_EQ(run.expected[1].finish, run.expected[1].start + 5000);
    CHECK_EQ(run.overflow, true);
    CHECK_EQ(run.first_line, 1);
    CHECK_EQ(run.expected[2].kept, 0);
}

MTEST(group, ledger_rated_load_limit)
{
    // Find the largest word charge per 800-pixel span that the ledger accepts for six full layers
    // on every line, and for load P (four layers on every line and eight one-line layers on
    // lines 4m), with the walker's counts of full-width records
    auto kept_all = [](int load, int64_t words, int64_t &first_line) {
        ref::Ledger ledger;
        for (int j = 0; j < 240; ++j) {
            bool busy = load == 0 || (j % 2) == 0;
            int layers = (load == 0) ? 6 : 4;
            std::vector<ref::Charge> charges;
            for (int r = 0; r < layers; ++r)
                for (int half = 0; half < 2; ++half)
                    charges.push_back(ref::Charge{2 * j + half, 800, words});
            if (load == 1 && busy)
                for (int r = 0; r < 8; ++r)
                    charges.push_back(ref::Charge{2 * j, 800, words});
            ref::Work work;
            work.carry = j ? layers : 0;
            work.first = (load == 1 && busy) ? layers + 8 : layers;
            work.loaded = (j ? 0 : layers) + ((load == 1 && busy) ? 8 : 0);
            work.united = work.first;
            ledger.pair(j, work, charges);
        }
        first_line = ledger.first_line;
        return !ledger.overflow;
    };
    const char *names[2] = {"six layers", "load P"};
    for (int load = 0; load < 2; ++load) {
        int64_t largest = 0;
        int64_t first_line = 0;
        for (int64_t words = 3; words <= 800; ++words)
            if (kept_all(load, words, first_line))
                largest = words;
        kept_all(load, 569, first_line);
        note(std::string(names[load]) + ": largest accepted charge " + std::to_string(largest) +
             " words per span, 16-bit texels at 45 degrees (569 words) drop from line " + std::to_string(first_line));
        CHECK(largest >= 403, "16-bit texels at 0 degrees (403 words) are accepted");
        CHECK(largest < 569, "16-bit texels at 45 degrees (569 words) are not accepted");
    }
}

MTEST(group, ledger_walker_and_queue)
{
    // A pair with 40 carried, 40 first-line, 100 loaded, 20 refused and 120 union entries costs
    // 96 + 240 + 11300 + 920 + 4320 = 16876 walker cycles, 843800 ticks after START_TICKS.
    // Pair 1 then starts behind the walker even though its own work is one span.
    std::vector<std::vector<ref::Span>> pairs(9);
    std::vector<ref::Work> works(9);
    works[0] = ref::Work{40, 40, 100, 20, 120};
    pairs[0] = {flat_span(0, 0, 800)};
    pairs[1] = {flat_span(2, 0, 10)};
    Run run = compare_frame(pairs, "walker", true, &works);
    CHECK_EQ(run.expected[0].walker, 80000 + 843800);
    CHECK_EQ(run.expected[0].start, 923800);
    CHECK_EQ(run.expected[1].walker, 923800 + 4800);
    CHECK_EQ(run.expected[1].start, 928600);

    // Pair 4 keeps 200 spans, so pair 8 with 46 union entries needs 200 + 92 + 2 = 294 items
    // and waits for pipeline 0 to finish pair 4. With 45 entries (292 items) it does not.
    for (int fits = 0; fits < 2; ++fits) {
        std::vector<std::vector<ref::Span>> queued(9);
        std::vector<ref::Work> queued_work(9);
        for (int n = 0; n < 200; ++n)
            queued[4].push_back(flat_span(8, 0, 1));
        queued_work[8].united = fits ? 45 : 46;
        queued[8] = {flat_span(16, 0, 1)};
        Run walk = compare_frame(queued, fits ? "queue fits" : "queue full", true, &queued_work);
        int64_t before = walk.expected[7].walker;
        int64_t cost = 50 * ref::walker_cycles(queued_work[8]);
        if (fits)
            CHECK_EQ(walk.expected[8].walker, before + cost);
        else
            CHECK_EQ(walk.expected[8].walker, walk.expected[4].finish + cost);
        CHECK_EQ(walk.expected[4].kept, 200);
    }
}

MTEST(group, ledger_release_and_deadline)
{
    // Pair 16 holds line 33, the first line whose cache slot is released by the panel:
    // R_16 = 34 T. Pair 15 (line 31) has no release term.
    std::vector<std::vector<ref::Span>> pairs(17);
    pairs[15] = {flat_span(30, 0, 10)};
    pairs[16] = {flat_span(32, 0, 10)};
    Run run = compare_frame(pairs, "release");
    CHECK_EQ(run.expected[15].release, 0);
    CHECK_EQ(run.expected[16].release, 34 * T);
    CHECK_EQ(run.expected[16].start, 34 * T);

    // One pair of 128 full lines on each line: 256 * 816 * 50 ticks is more than D_0, so pair 0,
    // which starts at 84800 + 2560, drops from span 102 on, which is record 51 on line 0
    std::vector<std::vector<ref::Span>> heavy(1);
    for (int r = 0; r < 128; ++r) {
        heavy[0].push_back(flat_span(0, 0, 800));
        heavy[0].push_back(flat_span(1, 0, 800));
    }
    Run overload = compare_frame(heavy, "pair 0 overload");
    CHECK_EQ(overload.expected[0].kept, 102);
    CHECK_EQ(overload.overflow, true);
    CHECK_EQ(overload.first_line, 0);
}

MTEST(group, ledger_random)
{
    std::mt19937_64 random(51);
    int overflowing = 0;
    for (int trial = 0; trial < 200; ++trial) {
        int pairs_count = (trial % 4 == 0) ? 24 : 240;
        int load = static_cast<int>(random() % 6);
        std::vector<std::vector<ref::Span>> pairs(pairs_count);
        std::vector<ref::Work> works(pairs_count);
        for (int j = 0; j < pairs_count; ++j) {
            int spans = static_cast<int>(random() % (1 + load * 12));
            ref::Work &work = works[j];
            work.carry = static_cast<int64_t>(random() % (1 + load * 8));
            work.first = static_cast<int64_t>(random() % (1 + load * 8));
            work.loaded = static_cast<int64_t>(random() % (1 + load * 2));
            work.refused = static_cast<int64_t>(random() % 3 == 0 ? random() % 20 : 0);
            work.united = (spans + 1) / 2 + static_cast<int64_t>(random() % (1 + load * 30));
            for (int k = 0; k < spans; ++k) {
                int64_t y = 2 * j + static_cast<int64_t>(random() & 1);
                int64_t x = random() % 800;
                int64_t length = 1 + random() % (800 - x);
                int kind = static_cast<int>(random() % 4);
                if (kind == 0)
                    pairs[j].push_back(flat_span(y, x, length));
                else if (kind == 1)
                    pairs[j].push_back(heavy_span(y, 3 + random() % 3000));
                else {
                    ref::Span span = sampled_span(y, 1 + kind % 3);
                    span.x_first = x;
                    span.x_end = x + length;
                    pairs[j].push_back(span);
                }
            }
        }
        Run run = compare_frame(pairs, "frame " + std::to_string(trial), true, &works);
        overflowing += run.overflow;
    }
    note("frames with a time overflow: " + std::to_string(overflowing) + " of 200");
    CHECK(overflowing > 20 && overflowing < 180, "a mix of frames with and without drops");
}

MTEST(group, ledger_cache_lead_clamp)
{
    // Lines 0 to 239 cost a tenth of a line period (269 pixels, 285 * 50 = 14250 ticks), later
    // lines twelve full textured spans each. A pair then takes 24 * 40800 ticks of its pipeline
    // and 3 * 24 * 800 words of interference, about 23 periods every 8 periods. Without the
    // release term the ledger starts line 240 as soon as the line buffers allow, well ahead of
    // the panel's release of line 208.
    std::vector<std::vector<ref::Span>> pairs(240);
    for (int j = 0; j < 240; ++j) {
        for (int half = 0; half < 2; ++half) {
            int64_t y = 2 * j + half;
            if (y < 240) {
                pairs[j].push_back(flat_span(y, 0, 269));
            } else {
                for (int n = 0; n < 12; ++n)
                    pairs[j].push_back(heavy_span(y, 5346));
            }
        }
    }
    Run run = compare_frame(pairs, "lead clamp");
    ref::Ledger unclamped(false);
    int64_t unclamped_start = 0;
    for (int j = 0; j < 240; ++j) {
        std::vector<ref::Charge> charges;
        for (const ref::Span &span : pairs[j])
            charges.push_back(ref::Charge{span.y, span.x_end - span.x_first, ref::span_words(span)});
        ref::PairResult result = unclamped.pair(j, ref::Work(), charges);
        if (j == 120)
            unclamped_start = result.start;
    }
    note("pair 120 starts at " + std::to_string(run.expected[120].start) + " ticks with the release term, " +
         std::to_string(unclamped_start) + " without");
    note("time-first-line " + std::to_string(run.first_line) + " with the release term, " +
         std::to_string(unclamped.first_line) + " without");

    // Pair 120 starts exactly at R_120 = 242 T, and the first drop comes earlier than without the term
    CHECK_EQ(run.expected[120].start, 242 * T);
    CHECK_EQ(run.expected[120].release, 242 * T);
    CHECK(unclamped_start < 242 * T, "the release term binds at line 240");
    CHECK_EQ(run.overflow, true);
    CHECK(run.first_line < unclamped.first_line, "the clamp finds the overload earlier");
    CHECK_EQ(ref::span_words(heavy_span(240, 5346)), 5346);
}

} // namespace mtest
