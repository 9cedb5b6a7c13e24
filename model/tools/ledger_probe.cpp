// Revised ledger against a fragment-level run

#include <algorithm>
#include <cstdio>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "ledger_revised.h"

using namespace pilcomayo;
namespace rev = pilcomayo::revised;

namespace {

// Stage counts of the pipeline and memory chapters with three lane slices each way,
// typed in here rather than taken from the ledger
const int64_t RENDER = 50;
const int64_t MEMORY = 36;
const int64_t REQUEST = 23 * RENDER + 5 * MEMORY;
const int64_t RETURN = 7 * MEMORY + 8 * RENDER;
const int64_t HIT = 21 * RENDER;
const int64_t FIRST = 12 * RENDER;
const int64_t ITEM = 10 * RENDER;
const int64_t DRAIN = 8 * RENDER;
const int64_t CREDITS = 64;
const int64_t QUEUE = 32;
const int64_t STAGES = 18;
const int64_t LANE = 3 + 16 + 2;

struct Pair {
    int number = 0;
    std::vector<std::vector<uint8_t>> spans;
    int64_t real_start = 0;

    // Ledger results
    int kept = 0;
    int64_t virtual_start = 0;
    int64_t virtual_finish = 0;
    int64_t deadline = 0;
    std::vector<int64_t> virtual_span_finish;

    // Virtual start of the chunk that each kept fragment opens, or -1
    std::vector<int64_t> chunk_start;

    // Run results
    int64_t real_finish = 0;
    std::vector<int64_t> real_span_finish;
};

// Charge every pair in order through the ledger, which keeps a prefix of each pair's spans
void charge(std::vector<Pair> &pairs)
{
    rev::Ledger ledger;
    ledger.begin_frame(480, 525);
    for (int j = 0; j < pairs.front().number; ++j) {
        LedgerPair summary;
        ledger.begin_pair(j, WalkCounts(), 0);
        ledger.end_pair(summary);
    }
    for (Pair &pair : pairs) {
        ledger.begin_pair(pair.number, WalkCounts(), static_cast<int>(pair.spans.size()));
        std::vector<LedgerSpan> detail(pair.spans.size());
        for (size_t n = 0; n < pair.spans.size(); ++n) {
            const std::vector<uint8_t> &span = pair.spans[n];
            if (!ledger.offer_span(2 * pair.number + static_cast<int>(n & 1), static_cast<int64_t>(span.size()),
                                   &detail[n]))
                continue;
            int64_t in_chunk = 0, misses = 0;
            for (size_t x = 0; x < span.size(); ++x) {
                misses += span[x];
                if (++in_chunk == rev::CHUNK_FRAGMENTS || x + 1 == span.size()) {
                    ledger.add_chunk(in_chunk, misses);
                    in_chunk = 0;
                    misses = 0;
                }
            }
        }
        for (const rev::ChunkTimes &chunk : ledger.chunks()) {
            pair.chunk_start.push_back(chunk.start);
            pair.chunk_start.insert(pair.chunk_start.end(), chunk.fragments - 1, -1);
        }
        LedgerPair summary;
        ledger.end_pair(summary, &detail);
        pair.kept = summary.kept;
        pair.virtual_start = summary.start;
        pair.virtual_finish = summary.finish;
        pair.deadline = summary.deadline;
        for (int n = 0; n < summary.kept; ++n)
            pair.virtual_span_finish.push_back(detail[n].finish);
    }
}

// Four pipelines, one fragment per render cycle each, 64 credits, and one texel bus that
// grants the waiting request of the lowest pair in every memory cycle but three in 40
struct Pipeline {
    std::deque<Pair *> pairs;
    Pair *pair = nullptr;
    int64_t start = 0;
    std::vector<uint8_t> misses;
    std::vector<int> span_of;
    std::vector<int64_t> issue, ready, departure;
    size_t issued = 0, departed = 0;
    int64_t span_start = 0;
    std::deque<std::pair<int64_t, size_t>> requests;
    std::vector<int64_t> created;
    size_t made = 0;
    int64_t granted = 0;
    int64_t free_at = 0;

    // Request room: the queue must take a miss from every fragment in stages 1 to 18
    bool room(int64_t now)
    {
        while (made < created.size() && created[made] <= now)
            ++made;
        int64_t waiting = std::max<int64_t>(static_cast<int64_t>(made) - granted - LANE, 0);
        int64_t ahead = 0;
        for (size_t n = issued; n > 0 && issue[n - 1] >= now - STAGES * RENDER; --n)
            ahead += issue[n - 1] < now;
        return QUEUE - waiting >= ahead;
    }
};

void load(Pipeline &pipe, int64_t now)
{
    pipe.pair = nullptr;
    if (pipe.pairs.empty())
        return;
    Pair *pair = pipe.pairs.front();
    pipe.pairs.pop_front();
    pipe.pair = pair;
    pipe.start = std::max(pair->real_start, std::max(pipe.free_at, now));
    pipe.misses.clear();
    pipe.span_of.clear();
    for (int n = 0; n < pair->kept; ++n)
        for (uint8_t miss : pair->spans[n]) {
            pipe.misses.push_back(miss);
            pipe.span_of.push_back(n);
        }
    size_t count = pipe.misses.size();
    pipe.issue.assign(count, 0);
    pipe.ready.assign(count, 0);
    pipe.departure.assign(count, 0);
    pipe.issued = pipe.departed = 0;
    pipe.created.clear();
    pipe.made = 0;
    pipe.granted = 0;
    pair->real_span_finish.assign(pair->kept, 0);
}

void run(std::vector<Pair> &pairs, int64_t phase, int64_t host_phase, bool paced)
{
    Pipeline pipes[4];
    for (Pair &pair : pairs)
        pipes[pair.number & 3].pairs.push_back(&pair);
    for (Pipeline &pipe : pipes)
        load(pipe, 0);
    int64_t render = 0;
    int64_t memory_cycle = 0;
    for (;;) {
        bool busy = false;
        for (Pipeline &pipe : pipes)
            busy = busy || pipe.pair;
        if (!busy)
            return;
        int64_t memory = phase + memory_cycle * MEMORY;

        // Bus edge: the waiting request of the lowest pair, unless a host write holds the bus
        if (memory < render) {
            if ((memory_cycle + host_phase) % 40 >= 3) {
                Pipeline *best = nullptr;
                for (Pipeline &pipe : pipes)
                    if (pipe.pair && !pipe.requests.empty() && pipe.requests.front().first <= memory &&
                        (!best || pipe.pair->number < best->pair->number))
                        best = &pipe;
                if (best) {
                    best->ready[best->requests.front().second] = memory + RETURN;
                    best->requests.pop_front();
                    ++best->granted;
                }
            }
            ++memory_cycle;
            continue;
        }

        // Render edge: issue, then the head leaves, so that a credit comes back a cycle later
        for (Pipeline &pipe : pipes) {
            if (!pipe.pair)
                continue;
            size_t count = pipe.misses.size();
            if (pipe.issued < count && pipe.issued - pipe.departed < static_cast<size_t>(CREDITS) &&
                pipe.room(render)) {
                size_t n = pipe.issued;
                int64_t earliest = pipe.start + FIRST;
                if (n > 0 && pipe.span_of[n] != pipe.span_of[n - 1])
                    earliest = std::max(pipe.issue[n - 1] + RENDER, pipe.span_start + ITEM);
                else if (n > 0)
                    earliest = pipe.issue[n - 1] + RENDER;
                if (paced)
                    earliest = std::max(earliest, pipe.pair->chunk_start[n]);
                if (render >= earliest) {
                    if (n == 0 || pipe.span_of[n] != pipe.span_of[n - 1])
                        pipe.span_start = render;
                    pipe.issue[n] = render;
                    pipe.ready[n] = pipe.misses[n] ? -1 : render + HIT;
                    if (pipe.misses[n]) {
                        pipe.requests.push_back({render + REQUEST, n});
                        pipe.created.push_back(render + 19 * RENDER);
                    }
                    ++pipe.issued;
                }
            }
            if (pipe.departed < pipe.issued) {
                size_t h = pipe.departed;
                if (pipe.ready[h] >= 0 && render >= pipe.issue[h] + HIT && render >= pipe.ready[h]) {
                    pipe.departure[h] = render;
                    ++pipe.departed;
                    int span = pipe.span_of[h];
                    pipe.pair->real_span_finish[span] = render + DRAIN;
                }
            }
            if (pipe.departed == count) {
                int64_t finish = (count ? pipe.departure[count - 1] : pipe.start + FIRST) + DRAIN;
                pipe.pair->real_finish = finish;
                pipe.free_at = finish;
                load(pipe, render);
            }
        }
        render += RENDER;
    }
}

std::vector<uint8_t> span_with(int64_t length, int kind, std::mt19937_64 &random)
{
    std::vector<uint8_t> span(length, 0);
    int64_t cut = static_cast<int64_t>(random() % (length + 1));
    int density = static_cast<int>(random() % 101);
    for (int64_t x = 0; x < length; ++x) {
        switch (kind) {
        case 0: span[x] = 0; break;
        case 1: span[x] = 1; break;
        case 2: span[x] = x < cut; break;
        case 3: span[x] = x >= cut; break;
        default: span[x] = static_cast<int>(random() % 100) < density; break;
        }
    }
    return span;
}

struct Outcome {
    int64_t pairs = 0;
    int64_t over = 0;
    int64_t late = 0;
    int64_t worst = -(int64_t(1) << 40);
};

// Compare the run with the ledger; a run past the virtual finish breaks the bound's
// per-pair claim, and one past the deadline would underflow the color cache
void compare(const std::vector<Pair> &pairs, Outcome &outcome)
{
    for (const Pair &pair : pairs) {
        ++outcome.pairs;
        int64_t excess = pair.real_finish - pair.virtual_finish;
        for (int n = 0; n < pair.kept; ++n)
            excess = std::max(excess, pair.real_span_finish[n] - pair.virtual_span_finish[n]);
        if (excess > 0)
            ++outcome.over;
        if (pair.real_finish > pair.deadline)
            ++outcome.late;
        outcome.worst = std::max(outcome.worst, excess);
    }
}

bool report(const char *name, const Outcome &outcome)
{
    std::printf("ledger-probe: %s: %lld pairs, %lld past their virtual finish (largest real minus virtual "
                "%lld ticks), %lld past their deadline\n",
                name, static_cast<long long>(outcome.pairs), static_cast<long long>(outcome.over),
                static_cast<long long>(outcome.worst), static_cast<long long>(outcome.late));
    bool ok = outcome.over == 0 && outcome.late == 0;
    std::printf("ledger-probe: %s %s\n", ok ? "pass" : "FAIL", name);
    std::fflush(stdout);
    return ok;
}

// Pairs 16 to 39 of a frame with random spans, each started at its ledger start. Paced
// pipelines also issue no chunk before its virtual start.
Outcome matched_starts(int trials, bool paced, bool heavy)
{
    std::mt19937_64 random(heavy ? 97 : 91);
    Outcome outcome;
    for (int trial = 0; trial < trials; ++trial) {
        std::vector<Pair> pairs(24);
        for (int j = 0; j < 24; ++j) {
            Pair &pair = pairs[j];
            pair.number = 16 + j;
            int count = static_cast<int>(random() % 40);
            for (int n = 0; n < count; ++n)
                pair.spans.push_back(span_with(1 + static_cast<int64_t>(random() % 800),
                                               heavy && random() % 2 ? 1 : static_cast<int>(random() % 5), random));
        }
        charge(pairs);
        for (Pair &pair : pairs)
            pair.real_start = pair.virtual_start;
        run(pairs, static_cast<int64_t>(random() % MEMORY), static_cast<int64_t>(random() % 40), paced);
        compare(pairs, outcome);
    }
    return outcome;
}

// An older pair whose misses come late is offered three line periods early, as the hardware
// does not wait for the cache-slot release. Unless it is paced, its misses then meet the
// younger pair's misses, which the ledger placed clear of them.
Outcome run_ahead(int64_t lead, bool paced)
{
    std::mt19937_64 random(93);
    std::vector<Pair> pairs(2);
    pairs[0].number = 16;
    pairs[1].number = 17;
    for (int n = 0; n < 24; ++n) {
        pairs[0].spans.push_back(span_with(800, n < 18 ? 0 : 1, random));
        pairs[1].spans.push_back(span_with(800, n < 12 ? 1 : 0, random));
    }
    charge(pairs);
    pairs[0].real_start = pairs[0].virtual_start - lead;
    pairs[1].real_start = pairs[1].virtual_start;
    run(pairs, 0, 0, paced);
    Outcome outcome;
    compare(pairs, outcome);
    return outcome;
}

} // namespace

int main(int argc, char **argv)
{
    bool paced = true;
    for (int n = 1; n < argc; ++n) {
        if (std::string(argv[n]) == "--no-pacing") {
            paced = false;
        } else {
            std::fprintf(stderr, "usage: ledger_probe [--no-pacing]\n");
            return 2;
        }
    }
    if (!paced)
        std::printf("ledger-probe: pipelines run ahead of their clocks\n");
    int failed = 0;
    failed += !report("random", matched_starts(60, paced, false));
    failed += !report("heavy", matched_starts(60, paced, true));
    failed += !report("run_ahead", run_ahead(3 * LINE_TICKS, paced));
    std::printf("%d passed, %d failed\n", 3 - failed, failed);
    return failed ? 1 : 0;
}
