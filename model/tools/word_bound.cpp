// Texel word bound check

#include <cstdio>
#include <cstring>
#include <random>

#include "pipeline.h"
#include "walker.h"

using namespace pilcomayo;

namespace {

// Count the words that a span fetches from a cold L1, in issue order. A warm cache can only
// save misses, because a direct-mapped line holds the last word that mapped to it.
int64_t cold_words(const Span &span)
{
    TexelCache cache;
    int64_t length = static_cast<int64_t>(span.x_end) - span.x_first;
    for (int64_t n = 0; n < length; ++n) {
        PixelSample sample = sample_pixel(span, n);
        cache.lookup(texel_address(span, sample.tu, sample.tv).word);
    }
    return static_cast<int64_t>(cache.words);
}

struct Tally {
    int64_t spans = 0;
    int64_t over = 0;
    int64_t worst = 0;
    int64_t worst_words = 0;
    int64_t worst_bound = 0;
};

void count(Tally &tally, const Span &span, int64_t bound)
{
    int64_t words = cold_words(span);
    ++tally.spans;
    if (words > bound) {
        ++tally.over;
        if (words - bound > tally.worst) {
            tally.worst = words - bound;
            tally.worst_words = words;
            tally.worst_bound = bound;
        }
    }
}

bool report(const char *name, const Tally &tally)
{
    std::printf("word-bound: %s: %lld spans, %lld above the bound", name, static_cast<long long>(tally.spans),
                static_cast<long long>(tally.over));
    if (tally.over)
        std::printf(", worst %lld words against %lld", static_cast<long long>(tally.worst_words),
                    static_cast<long long>(tally.worst_bound));
    std::printf("\n");
    std::printf("word-bound: %s %s\n", tally.over ? "FAIL" : "pass", name);
    return tally.over == 0;
}

// Perspective span whose texel path runs close to the ratio c = V / Q on v, and to a
// multiple of it on u, as the spans of a tilted textured triangle do
Span random_span(std::mt19937_64 &random)
{
    Span span;
    span.format = 1 + static_cast<uint32_t>(random() % 3);
    span.width_code = static_cast<uint32_t>(random() % 8);
    span.height_code = static_cast<uint32_t>(random() % 8);
    span.x_first = 0;
    span.x_end = 1 + static_cast<uint32_t>(random() % 800);
    int64_t q0 = static_cast<int64_t>(1000 + random() % 60000) << 16;
    int64_t q1 = static_cast<int64_t>(1000 + random() % 60000) << 16;
    span.Q_start = q0;
    span.dQdx = (q1 - q0) / 800;
    double ratio = static_cast<double>(random() % 4000) / 1000.0;
    double u_scale = static_cast<double>(random() % 3);
    span.U_start = static_cast<int64_t>(ratio * u_scale * q0);
    span.dUdx = static_cast<int64_t>(ratio * u_scale * (q1 - q0) / 800);
    span.V_start = static_cast<int64_t>(ratio * q0) + static_cast<int64_t>(random() % (1 << 20));
    span.dVdx = static_cast<int64_t>(ratio * (q1 - q0) / 800);
    return span;
}

// Nearly constant v close to a block-row boundary under a slowly falling q. The truncation
// of v and q before the reciprocal moves tv across rows by and by + 2, which share L1 lines.
Span row_boundary_span()
{
    Span span;
    span.format = 1;
    span.width_code = 7;
    span.height_code = 7;
    span.x_first = 0;
    span.x_end = 779;
    span.Q_start = int64_t(2235) << 16;
    span.dQdx = -(int64_t(1) << 16) * 1445 / 1000;
    span.V_start = int64_t(6852) << 16;
    span.dVdx = -(int64_t(1) << 16) * 4430 / 1000;
    return span;
}

} // namespace

int main(int argc, char **argv)
{
    int64_t trials = 20000;
    for (int a = 1; a + 1 < argc; ++a)
        if (std::strcmp(argv[a], "--spans") == 0)
            trials = std::atoll(argv[a + 1]);

    // Hold the ledger's bound against the cold-cache words of each span
    Tally random_tally;
    Tally length_tally;
    std::mt19937_64 random(4);
    for (int64_t t = 0; t < trials; ++t) {
        Span span = random_span(random);
        count(random_tally, span, span_fetch_words(span));
        count(length_tally, span, static_cast<int64_t>(span.x_end) - span.x_first);
    }
    Tally boundary_tally;
    count(boundary_tally, row_boundary_span(), span_fetch_words(row_boundary_span()));

    int failed = 0;
    failed += !report("random_spans", random_tally);
    failed += !report("row_boundary", boundary_tally);
    failed += !report("one_word_per_fragment", length_tally);
    std::printf("%d passed, %d failed\n", 3 - failed, failed);
    return failed ? 1 : 0;
}
