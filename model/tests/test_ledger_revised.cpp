// Revised work ledger tests

#include <algorithm>
#include <filesystem>
#include <fstream>
#include <map>
#include <sstream>

#include "bridge.h"

namespace mtest {
namespace {

namespace rev = model::revised;

const char *const group = "ledger_revised";
const int64_t T = ref::line_ticks;

// One span of a pair as the tag stage sees it: its line and a miss flag per fragment
struct SpanWork {
    int line = 0;
    std::vector<uint8_t> misses;
};

SpanWork span_of(int line, int64_t length, int64_t misses_per_chunk = 0)
{
    SpanWork span;
    span.line = line;
    span.misses.assign(length, 0);
    for (int64_t x = 0; x < length; ++x)
        span.misses[x] = (x % rev::CHUNK_FRAGMENTS) < misses_per_chunk;
    return span;
}

struct PairRun {
    model::LedgerPair summary;
    std::vector<model::LedgerSpan> spans;
    std::vector<rev::ChunkTimes> chunks;
};

// Charge one pair through the step interface, counting misses per chunk of each kept span
PairRun charge(rev::Ledger &ledger, int pair, const std::vector<SpanWork> &spans,
               const model::WalkCounts &counts = model::WalkCounts())
{
    PairRun run;
    ledger.begin_pair(pair, counts, static_cast<int>(spans.size()));
    run.spans.assign(spans.size(), model::LedgerSpan());
    for (size_t n = 0; n < spans.size(); ++n) {
        const SpanWork &span = spans[n];
        if (!ledger.offer_span(span.line, static_cast<int64_t>(span.misses.size()), &run.spans[n]))
            continue;
        int64_t in_chunk = 0, misses = 0;
        for (size_t x = 0; x < span.misses.size(); ++x) {
            misses += span.misses[x];
            if (++in_chunk == rev::CHUNK_FRAGMENTS || x + 1 == span.misses.size()) {
                ledger.add_chunk(in_chunk, misses);
                in_chunk = 0;
                misses = 0;
            }
        }
    }
    run.chunks = ledger.chunks();
    ledger.end_pair(run.summary, &run.spans);
    return run;
}

// Empty pairs up to (not including) pair `last`
void empty_pairs(rev::Ledger &ledger, int last)
{
    for (int j = 0; j < last; ++j)
        charge(ledger, j, {});
}

// Fragment-level schedule of one pair, as a check on the chunk recurrence. Its latencies are
// the stage counts of the pipeline and memory chapters with three lane slices each way, typed
// in here rather than taken from the ledger. Words go to memory cycles that no host write,
// older word or earlier word holds. Older words take the first free cycles of their window,
// host writes three cycles in every 40. The ledger probe runs the four pipelines together.
const int64_t REFERENCE_REQUEST = 23 * 50 + 5 * 36;
const int64_t REFERENCE_RETURN = 7 * 36 + 8 * 50;
const int64_t REFERENCE_HIT = 21 * 50;

struct Reference {
    std::vector<int64_t> issue;
    std::vector<int64_t> departure;
    std::vector<int64_t> span_finish;
};

Reference reference_schedule(int64_t start, const std::vector<SpanWork> &spans, size_t kept,
                             const std::vector<int> &older_windows, int64_t phase, int64_t host_phase)
{
    Reference out;
    const int64_t M = 36;
    int64_t horizon = 0;
    for (size_t n = 0; n < kept; ++n)
        horizon += static_cast<int64_t>(spans[n].misses.size());
    int64_t end = std::max<int64_t>(start + horizon * 200 + 400000,
                                    static_cast<int64_t>(older_windows.size()) * rev::WINDOW_TICKS);
    std::vector<uint8_t> busy(end / M + 64, 0);
    for (size_t k = 0; k < busy.size(); ++k)
        if ((static_cast<int64_t>(k) + host_phase) % 40 < 3)
            busy[k] = 1;

    // Older words in the first free cycles of their window
    for (size_t w = 0; w < older_windows.size(); ++w) {
        int count = older_windows[w];
        int64_t first = (static_cast<int64_t>(w) * rev::WINDOW_TICKS - phase + M - 1) / M;
        for (int64_t k = std::max<int64_t>(first, 0); count > 0 && k < static_cast<int64_t>(busy.size()); ++k)
            if (!busy[k]) {
                busy[k] = 1;
                --count;
            }
    }

    int64_t previous_issue = 0, previous_departure = 0, previous_grant = -1;
    int64_t previous_span_start = 0;
    std::vector<int64_t> created, grants;
    for (size_t s = 0; s < kept; ++s) {
        const SpanWork &span = spans[s];
        for (size_t x = 0; x < span.misses.size(); ++x) {
            int64_t n = static_cast<int64_t>(out.issue.size());
            int64_t at;
            if (x == 0)
                at = (s == 0) ? start + 12 * 50 : std::max(previous_issue + 50, previous_span_start + 10 * 50);
            else
                at = previous_issue + 50;
            if (n >= 64)
                at = std::max(at, out.departure[n - 64] + 50);

            // Request room: queue of 32 with a miss from each of the 18 stages ahead, lane of 21
            for (;;) {
                int64_t made = 0, granted = 0, ahead = 0;
                for (int64_t time : created)
                    made += time <= at;
                for (int64_t time : grants)
                    granted += time <= at;
                for (int64_t m = n - 1; m >= 0 && out.issue[m] >= at - 18 * 50; --m)
                    ahead += out.issue[m] < at;
                if (32 - std::max<int64_t>(made - granted - 21, 0) >= ahead)
                    break;
                at += 50;
            }
            if (x == 0)
                previous_span_start = at;
            int64_t departure = std::max(previous_departure + 50, at + REFERENCE_HIT);
            if (span.misses[x]) {
                int64_t arrival = at + REFERENCE_REQUEST;
                int64_t k = std::max((arrival - phase + M - 1) / M, previous_grant + 1);
                while (busy[k])
                    ++k;
                busy[k] = 1;
                previous_grant = k;
                created.push_back(at + 19 * 50);
                grants.push_back(phase + k * M);
                departure = std::max(departure, phase + k * M + REFERENCE_RETURN);
            }
            out.issue.push_back(at);
            out.departure.push_back(departure);
            previous_issue = at;
            previous_departure = departure;
        }
        out.span_finish.push_back(previous_departure + 8 * 50);
    }
    return out;
}

// Scene of full-width 16-bit quads over lines 0 to about 40, for short frames
std::string layered_script(int layers, uint64_t seed)
{
    std::mt19937_64 random(seed);
    std::vector<uint32_t> list;
    for (int k = 0; k < layers; ++k) {
        int z = 1300 - 20 * k;
        add_vertex(list, -2 * z, 700, z, 37 * k, 0);
        add_vertex(list, 2 * z, 700, z, 37 * k + 1600, 0);
        add_vertex(list, 2 * z, 480, z, 37 * k + 1600, 900);
        add_vertex(list, -2 * z, 480, z, 37 * k, 900);
        add_material(list, 0, 0, k % 4, 0, 0);
        add_texture(list, 1, 0, 0, 3, 3, 0, 0, 0x1000 + 0x400 * k);
        add_triangle(list, 4 * k, 4 * k + 1, 4 * k + 2);
        add_triangle(list, 4 * k, 4 * k + 2, 4 * k + 3);
    }
    std::string out = "sync\n";
    for (int k = 0; k < layers; ++k)
        for (int burst = 0; burst < 32; ++burst) {
            out += "tex_data " + hex(0x1000 + 0x400 * k + 32 * burst);
            for (int n = 0; n < 32; ++n)
                out += " " + hex(random());
            out += "\n";
        }
    out += list_script(list);
    return out + "wait_complete\nsync\nframes 2\nsync\nreg_read 2\nreg_read 4\n";
}

bool run_with(const std::string &name, const std::string &script, model::LedgerKind ledger, std::string &dir)
{
    dir = output_dir() + "/" + name;
    std::filesystem::remove_all(dir);
    std::filesystem::create_directories(dir);
    std::string path = dir + "/script.hs";
    {
        std::ofstream file(path);
        file << script;
    }
    model::Options options;
    options.lines = 48;
    options.lines_total = 93;
    options.out_dir = dir;
    options.ledger = ledger;
    int code = model::run_model(options, path);
    CHECK_EQ_AT(code, 0, "model exit code for " + name);
    return code == 0;
}

} // namespace

MTEST(group, revised_constants)
{
    // Latencies of the lane with three slices each way, in ticks of 2/9 ns
    CHECK_EQ(rev::REQUEST_TICKS, 23 * 50 + 5 * 36);
    CHECK_EQ(rev::RETURN_TICKS, 7 * 36 + 8 * 50 + 6 * 36);
    CHECK_EQ(rev::WINDOW_TICKS, 200);
    CHECK_EQ(rev::WORST_TICKS, 500 + 2560 + 1330 + 80 + 868 + 350 + 50 + 400 + 600 + 800);
    CHECK_EQ(rev::ROOM_WORDS, 35);
    CHECK_EQ(rev::LOAD_TICKS, (24 * 8 * 36 + 4) / 5);
    CHECK_EQ(rev::walk_ticks(model::WalkCounts{10, 20, 5, 0, 25, 1}, 40),
             50 * (96 + 3 * 36 + 4 * 25 + 7 * 41) + 1383 * 5);
    CHECK_EQ(rev::WALK_MAX_TICKS, 50 * (96 + 3 * 514 + 4 * 256 + 7 * 257) + 1383 * 256);

    // Deadlines are those of the release ledger; there is none before pair 0
    CHECK_EQ(rev::deadline(0), 4256160);
    CHECK_EQ(rev::deadline(4), 5396640);
    CHECK_EQ(rev::deadline(-1), 0);
    CHECK_EQ(rev::deadline(20) - rev::deadline(19), 2 * T);

    // A lone pipeline that misses on every fragment keeps within its credits but for a few
    // ticks per eight chunks: the chain of one chunk against 64 fragment slots
    int64_t chain = 7 * 50 + rev::REQUEST_TICKS + 3 * rev::WINDOW_TICKS + rev::RETURN_TICKS + 7 * 14 + 50;
    note("all-miss chunk chain " + std::to_string(chain) + " ticks against " + std::to_string(64 * 50));
    CHECK(chain < 64 * 50 + 200, "an all-miss chunk costs at most a few percent of the fragment rate");
}

MTEST(group, revised_decision_boundary)
{
    // Pair 20 starts at its cache-slot release R_20 = 42 T. Untextured spans of 800 pixels
    // then start every 40,000 ticks from S + FIRST_TICKS. Span n is kept while
    // max(a_n, D_19) + WORST_TICKS + 50 * 800 <= D_20, which holds up to n = 98.
    rev::Ledger ledger;
    ledger.begin_frame(480, 525);
    empty_pairs(ledger, 20);
    std::vector<SpanWork> spans;
    for (int n = 0; n < 120; ++n)
        spans.push_back(span_of(40 + (n & 1), 800));
    PairRun run = charge(ledger, 20, spans);
    const int64_t start = 42 * T;
    CHECK_EQ(run.summary.start, start);
    CHECK_EQ(run.summary.deadline, 71 * T - 163200);
    CHECK_EQ(run.summary.older_deadline, 69 * T - 163200);
    int64_t last_kept = (run.summary.deadline - rev::WORST_TICKS - 40000 - (start + 600)) / 40000;
    CHECK_EQ(last_kept, 98);
    CHECK_EQ(run.summary.kept, 99);
    CHECK_EQ(run.spans[98].start, start + 600 + 98 * 40000);
    CHECK_EQ(run.spans[98].dropped, false);
    CHECK_EQ(run.spans[99].dropped, true);
    CHECK_EQ(run.spans[99].evaluated, true);
    CHECK_EQ(run.spans[100].evaluated, false);
    CHECK(run.summary.finish <= run.summary.deadline, "the kept pair finishes by its deadline");
    CHECK_EQ(ledger.time_line(), 41);

    // Exactly at the boundary: after 99 spans the room is D_20 - a_99 - WORST_TICKS, 58 pixels
    for (int length = 58; length <= 59; ++length) {
        rev::Ledger exact;
        exact.begin_frame(480, 525);
        empty_pairs(exact, 20);
        std::vector<SpanWork> head(spans.begin(), spans.begin() + 99);
        head.push_back(span_of(41, length));
        PairRun edge = charge(exact, 20, head);
        int64_t room = edge.summary.deadline - (start + 600 + 99 * 40000) - rev::WORST_TICKS;
        CHECK_EQ_AT(room / 50, 58, "room in pixels");
        CHECK_EQ_AT(edge.spans[99].dropped, length > 58, "span of " + std::to_string(length));
    }

    // Before D_19 the rule waits for the older pairs: a span that starts just before D_19
    // is charged from D_19 and kept
    rev::Ledger older;
    older.begin_frame(480, 525);
    empty_pairs(older, 20);
    std::vector<SpanWork> early(spans.begin(), spans.begin() + 92);
    early.push_back(span_of(40, 800));
    PairRun before = charge(older, 20, early);
    CHECK(before.spans[92].start < before.summary.older_deadline, "span 92 starts before D_19");
    CHECK_EQ(before.spans[92].dropped, false);
}

MTEST(group, revised_pair_order)
{
    // Pairs 16 and 17 overlap on the bus from 36 T on. Pair 16's times do not depend on pair
    // 17, pair 17 loses bus time to pair 16, and the table never holds more than five words
    // in a window.
    auto frame = [](int younger_misses, PairRun &older, PairRun &younger) {
        rev::Ledger ledger;
        ledger.begin_frame(480, 525);
        empty_pairs(ledger, 16);
        std::vector<SpanWork> a, b;
        for (int n = 0; n < 24; ++n) {
            a.push_back(span_of(32 + (n & 1), 800, 5));
            b.push_back(span_of(34 + (n & 1), 800, younger_misses));
        }
        older = charge(ledger, 16, a);
        younger = charge(ledger, 17, b);
        int most = 0;
        for (int64_t w = 0; w < 60 * T / rev::WINDOW_TICKS; ++w)
            most = std::max(most, ledger.bus().used(w));
        return most;
    };
    PairRun older_alone, idle, older_shared, busy, older_light, light;
    frame(0, older_alone, idle);
    int most = frame(8, older_shared, busy);
    frame(3, older_light, light);
    CHECK_EQ(most, static_cast<int>(rev::WINDOW_SLOTS));
    CHECK_EQ(older_shared.summary.finish, older_alone.summary.finish);
    CHECK_EQ(older_shared.summary.words, older_alone.summary.words);
    CHECK_EQ(older_light.summary.finish, older_alone.summary.finish);

    // Pair 16 misses five in eight, 0.625 words a cycle, which leaves the younger pair a
    // little more than half a word a cycle while both run
    int64_t fragments = 24 * 800;
    int64_t fragment_time = fragments * 50;
    int64_t busy_time = busy.summary.finish - busy.summary.start;
    int64_t light_time = light.summary.finish - light.summary.start;
    note("pair 16 alone " + std::to_string(older_alone.summary.finish - older_alone.summary.start) +
         " ticks; pair 17 with three misses in eight " + std::to_string(light_time) + ", all misses " +
         std::to_string(busy_time) + ", fragment time " + std::to_string(fragment_time));
    CHECK(busy_time > fragment_time + 100000, "an all-miss younger pair waits for the older pair's words");

    // Three misses in eight with 0.625 older words a cycle: 0.375 + 0.625 = 1.0 word a cycle
    // fits in 1.25, so the younger pair runs close to its fragment time, far below the sum
    // of its fragments and the older pair's words
    int64_t older_words_ticks = older_alone.summary.words * rev::SLOT_TICKS;
    CHECK(light_time < fragment_time * 105 / 100, "fragment-bound younger pair near its fragment time");
    CHECK(light_time < fragment_time + older_words_ticks / 4, "not the sum of fragment and older word time");
}

MTEST(group, revised_aggregation_sound)
{
    // The chunk recurrence bounds a fragment-level schedule with the same latencies, for any
    // placement of the misses within a chunk, with and without an older pair on the bus
    std::mt19937_64 random(71);
    int trials = 0, checked = 0, tight = 0;
    int64_t worst_margin = int64_t(1) << 40;
    for (int trial = 0; trial < 300; ++trial) {
        rev::Ledger ledger;
        ledger.begin_frame(480, 525);
        empty_pairs(ledger, 16);
        bool with_older = trial % 2;
        if (with_older) {
            std::vector<SpanWork> older;
            bool saturating = trial % 6 == 1;
            for (int n = 0; n < 24; ++n)
                older.push_back(span_of(32 + (n & 1), 800, saturating ? 8 : static_cast<int64_t>(random() % 9)));
            charge(ledger, 16, older);
        } else {
            charge(ledger, 16, {});
        }
        std::vector<int> older_windows(60 * T / rev::WINDOW_TICKS);
        for (size_t w = 0; w < older_windows.size(); ++w)
            older_windows[w] = ledger.bus().used(static_cast<int64_t>(w));

        // Spans with misses all first, all last, in bursts, at random or everywhere
        std::vector<SpanWork> spans;
        int count = 1 + static_cast<int>(random() % 30);
        for (int n = 0; n < count; ++n) {
            int64_t length = 1 + static_cast<int64_t>(random() % 800);
            SpanWork span = span_of(34 + (n & 1), length);
            int kind = static_cast<int>(random() % 5);
            int64_t cut = static_cast<int64_t>(random() % (length + 1));
            for (int64_t x = 0; x < length; ++x) {
                switch (kind) {
                case 0: span.misses[x] = x < cut; break;
                case 1: span.misses[x] = x >= cut; break;
                case 2: span.misses[x] = (x / 37) % 3 == 0; break;
                case 3: span.misses[x] = (random() % 100) < 45; break;
                default: span.misses[x] = 1; break;
                }
            }
            spans.push_back(span);
        }
        PairRun run = charge(ledger, 17, spans);
        ++trials;
        Reference expected = reference_schedule(run.summary.start, spans, static_cast<size_t>(run.summary.kept),
                                                older_windows, static_cast<int64_t>(random() % 36),
                                                static_cast<int64_t>(random() % 40));

        // Chunk c covers fragments [first, first + fragments) in issue order
        size_t fragment = 0;
        for (const rev::ChunkTimes &chunk : run.chunks) {
            size_t last = fragment + static_cast<size_t>(chunk.fragments) - 1;
            std::string at = "trial " + std::to_string(trial) + " fragment " + std::to_string(fragment);
            CHECK_EQ_AT(expected.issue[fragment] <= chunk.start, true, at + " issue");
            CHECK_EQ_AT(expected.departure[last] <= chunk.departure, true, at + " departure");
            worst_margin = std::min(worst_margin, chunk.departure - expected.departure[last]);
            tight += chunk.departure - expected.departure[last] < 400;
            fragment = last + 1;
            ++checked;
        }
        for (size_t s = 0; s < static_cast<size_t>(run.summary.kept); ++s)
            CHECK_EQ_AT(expected.span_finish[s] <= run.spans[s].finish, true,
                        "trial " + std::to_string(trial) + " span " + std::to_string(s));
    }
    note(std::to_string(trials) + " pairs, " + std::to_string(checked) + " chunks, smallest margin " +
         std::to_string(worst_margin) + " ticks, " + std::to_string(tight) + " chunks within 400 ticks");
    CHECK(checked > 10000, "enough chunks compared");
}

MTEST(group, revised_first_line)
{
    // Pair 0 carries 48 full layers, so pairs 4 and 5 start late. Pair 4's records start on
    // line 9 and later ones on line 8, so it drops first a span of line 9 and then spans of
    // line 8. Pair 5 drops from a span of line 10. The register holds the line of the lowest
    // (pair, span), 9, not the lowest line, whatever the order in which the pipelines decide.
    rev::Ledger ledger;
    ledger.begin_frame(480, 525);
    std::vector<SpanWork> heavy;
    for (int n = 0; n < 96; ++n)
        heavy.push_back(span_of(n & 1, 800));
    PairRun pair0 = charge(ledger, 0, heavy);
    for (int j = 1; j < 4; ++j)
        charge(ledger, j, {});
    std::vector<SpanWork> four, five;
    for (int n = 0; n < 240; ++n) {
        four.push_back(span_of(n < 150 ? 9 : 8 + (n & 1), 800, 8));
        five.push_back(span_of(10 + (n & 1), 800, 8));
    }
    PairRun pair4 = charge(ledger, 4, four);
    PairRun pair5 = charge(ledger, 5, five);
    note("F_0 " + std::to_string(pair0.summary.finish) + ", pair 4 keeps " + std::to_string(pair4.summary.kept) +
         ", pair 5 keeps " + std::to_string(pair5.summary.kept));
    CHECK(pair4.summary.kept < 240 && pair5.summary.kept < 240, "both pairs drop");
    int first4 = pair4.summary.kept;
    int first5 = pair5.summary.kept;
    CHECK_EQ(four[first4].line, 9);
    CHECK_EQ(ledger.first_drop().pair, 4);
    CHECK_EQ(ledger.first_drop().span, first4);
    CHECK_EQ(ledger.time_line(), 9);
    CHECK_EQ(five[first5].line, 10);

    // The register does not follow the order of the decisions, whose times the note gives
    note("decision times: pair 4 " + std::to_string(pair4.spans[first4].start) + ", pair 5 " +
         std::to_string(pair5.spans[first5].start));

    // A late pair reports line 2j - 1
    rev::Ledger late;
    late.begin_frame(480, 525);
    model::WalkCounts slow;
    slow.loaded = 256;
    slow.union_entries = 256;
    for (int j = 0; j < 40; ++j)
        charge(late, j, {}, slow);
    CHECK(late.time_overflow(), "the walker's loads make a pair late");
    CHECK_EQ(late.time_line(), 2 * late.first_drop().pair - 1);
    CHECK_EQ(late.first_drop().span, 0);
}

MTEST(group, revised_pipeline_aligned)
{
    // Twelve full-width 16-bit layers on lines 8m and 8m + 1 and four elsewhere: every heavy
    // pair (4n) goes to pipeline 0 with 19,200 fragments. Misses five, five and four in every
    // 24 fragments, 1.71 fragments per word, below the requirement's 1.73. No line exceeds 12
    // layers and every 32 lines average 6.0.
    rev::Ledger ledger;
    ledger.begin_frame(480, 525);
    int64_t kept = 0, spans_total = 0, smallest = int64_t(1) << 40;
    int64_t words = 0, fragments = 0;
    for (int j = 0; j < 240; ++j) {
        int layers = (j % 4 == 0) ? 12 : 4;
        std::vector<SpanWork> spans;
        for (int r = 0; r < layers; ++r)
            for (int half = 0; half < 2; ++half) {
                SpanWork span = span_of(2 * j + half, 800);
                for (int64_t x = 0; x < 800; ++x)
                    span.misses[x] = (x % 8) < ((x / 8) % 3 == 2 ? 4 : 5);
                spans.push_back(span);
            }
        model::WalkCounts counts;
        counts.carry = (j % 4 == 1) ? 12 : 4;
        counts.first_line = layers;
        counts.loaded = (j % 4 == 0) ? 8 : 0;
        counts.union_entries = layers;
        PairRun run = charge(ledger, j, spans, counts);
        kept += run.summary.kept;
        spans_total += static_cast<int64_t>(spans.size());
        words += run.summary.words;
        fragments += run.summary.fragments;
        for (int n = 0; n < run.summary.kept; ++n)
            smallest = std::min(smallest, run.spans[n].slack);
    }
    note("kept " + std::to_string(kept) + " of " + std::to_string(spans_total) + " spans, " +
         std::to_string(fragments) + " fragments, " + std::to_string(words) + " words, smallest slack " +
         std::to_string(smallest) + " ticks (" + std::to_string(smallest * 100 / T) + "/100 line periods)");
    CHECK_EQ(kept, spans_total);
    CHECK_EQ(ledger.time_overflow(), false);

    // A fixed quarter of the bus after host writes (0.231 words a memory cycle) would need
    // 12.1 line periods for the words of every eight lines on pipeline 0
    int64_t heavy_words = 24 * 800 * 14 / 24;
    CHECK(heavy_words * 1000 / 231 * 36 > 12 * T, "a fixed share cannot carry this load");
}

MTEST(group, revised_walker_cap)
{
    // The release review's late walker: a bucket of 2,042 records on line 2 with 1,914
    // refused. The walker stops at the first refused record, so pair 1 costs 128 loads.
    model::WalkCounts bucket;
    bucket.first_line = 128;
    bucket.loaded = 128;
    bucket.refused = 1914;
    bucket.cut_lines = 1;
    bucket.union_entries = 128;
    int64_t cost = rev::walk_ticks(bucket, 256);
    CHECK_EQ(cost, 50 * (96 + 3 * 257 + 4 * 128 + 7 * 257) + 1383 * 128);
    rev::Ledger ledger;
    ledger.begin_frame(480, 525);
    std::vector<SpanWork> six;
    for (int n = 0; n < 12; ++n)
        six.push_back(span_of(n & 1, 800));
    charge(ledger, 0, six);
    std::vector<SpanWork> union_spans;
    for (int n = 0; n < 256; ++n)
        union_spans.push_back(span_of(2 + (n & 1), 800));
    PairRun pair1 = charge(ledger, 1, union_spans, bucket);
    note("pair 1: walker " + std::to_string(pair1.summary.walker) + ", start " + std::to_string(pair1.summary.start) +
         ", keeps " + std::to_string(pair1.summary.kept));
    CHECK_EQ(pair1.summary.late, false);
    CHECK(pair1.summary.kept > 0, "pair 1 is not late");

    // Every pair loads 256 records: the walker falls 2 T behind per pair. Once its bound
    // could pass the last line period it stops for good, every walked pair's walker time
    // stays within it, and the unwalked pairs keep nothing.
    rev::Ledger capped;
    capped.begin_frame(480, 525);
    model::WalkCounts full;
    full.carry = 128;
    full.first_line = 128;
    full.loaded = 256;
    full.union_entries = 256;
    int stopped = -1;
    int64_t latest_walk = 0;
    for (int j = 0; j < 240; ++j) {
        if (capped.may_walk(j)) {
            CHECK_EQ_AT(stopped, -1, "pair " + std::to_string(j) + " walked after the stop");
            PairRun run = charge(capped, j, {span_of(2 * j, 10)}, full);
            latest_walk = std::max(latest_walk, run.summary.walker);
        } else {
            if (stopped < 0)
                stopped = j;
            model::LedgerPair summary;
            capped.charge_unwalked(j, summary);
            CHECK_EQ_AT(summary.walked, false, "pair " + std::to_string(j));
            CHECK_EQ_AT(summary.kept, 0, "pair " + std::to_string(j));
        }
    }
    note("walk stops at pair " + std::to_string(stopped) + ", latest walked pair ends at " +
         std::to_string(latest_walk * 100 / T) + "/100 line periods");
    CHECK(stopped > 0, "the walk stops");
    CHECK(latest_walk <= 524 * T, "the walk ends within the frame");
    CHECK(capped.time_overflow(), "pairs are dropped");
}

MTEST(group, revised_engine_counts)
{
    // Six textured layers in a short frame: both ledgers keep everything, so the frames are
    // the same, and the revised ledger's words per pipeline are the words that the render
    // fetches
    std::string script = layered_script(6, 81);
    std::string release_dir, revised_dir;
    if (!run_with("revised_release", script, model::LedgerKind::release, release_dir) ||
        !run_with("revised_revised", script, model::LedgerKind::revised, revised_dir))
        return;
    for (int capture = 0; capture < 2; ++capture) {
        std::vector<uint32_t> a, b;
        CHECK(read_frame(release_dir, capture, 48, a), "release frame");
        CHECK(read_frame(revised_dir, capture, 48, b), "revised frame");
        CHECK(a == b, "capture " + std::to_string(capture) + " is the same with both ledgers");
    }

    // Words of the ledger per capture and pipeline against cache.txt
    std::map<std::pair<int, int>, int64_t> ledger_words, cache_words;
    int capture = -1;
    int64_t fragments = 0;
    for (const std::string &line : read_lines(revised_dir + "/ledger.txt")) {
        std::istringstream in(line);
        std::vector<std::string> fields;
        std::string field;
        while (in >> field)
            fields.push_back(field);
        if (fields.size() >= 2 && fields[0] == "capture")
            capture = std::stoi(fields[1]);
        if (fields.size() == 30 && fields[0] == "pair" && capture >= 0) {
            ledger_words[{capture, std::stoi(fields[3])}] += std::stoll(fields[25]);
            fragments += std::stoll(fields[23]);
        }
    }
    for (const std::string &line : read_lines(revised_dir + "/cache.txt")) {
        std::istringstream in(line);
        std::string name;
        int64_t frame = 0, pipeline = 0, textured = 0, words = 0;
        if (line.empty() || line[0] == '#' || !(in >> name >> frame >> pipeline >> textured >> words))
            continue;
        cache_words[{std::stoi(name), static_cast<int>(pipeline)}] = words;
    }
    CHECK_EQ(ledger_words.size(), 8u);
    CHECK(ledger_words == cache_words, "ledger words per capture and pipeline equal the render's");
    note("fragments in the ledger of both captures: " + std::to_string(fragments));
    CHECK(fragments > 0, "textured fragments counted");
    std::vector<std::string> summary = read_lines(revised_dir + "/summary.txt");
    CHECK(std::find(summary.begin(), summary.end(), "ledger revised") != summary.end(), "summary names the ledger");
}

} // namespace mtest
