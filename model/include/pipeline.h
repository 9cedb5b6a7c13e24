// Span pipeline: interpolation, reciprocal, texels, depth test
#pragma once

#include <cstdint>
#include <vector>

#include "walker.h"

namespace pilcomayo {

const int TEXTURE_WORDS = 1 << 19;
const int CACHE_INDEX_BITS = 10;
const int CACHE_LINES = 1 << CACHE_INDEX_BITS;

// Reciprocal of q: r * 2^s / 2^41 approximates 1 / q
struct Reciprocal {
    uint32_t r = 0;
    int s = 0;
};

uint32_t reciprocal_table(int k);
Reciprocal reciprocal(uint32_t q);

// Values of one pixel of a span, before texture wrapping
struct PixelSample {
    int64_t Q = 0, U = 0, V = 0, I = 0;
    uint32_t q = 0;
    int32_t u = 0;
    int32_t v = 0;
    uint32_t i = 0;
    uint32_t depth = 0;
    Reciprocal recip;
    int64_t u16 = 0;
    int64_t v16 = 0;
    int64_t tu = 0;
    int64_t tv = 0;
};

// Pixel n of a span (n = 0 is x_first), from the 48-bit accumulators
PixelSample sample_pixel(const Span &span, int64_t n);

// Same from accumulator values already wrapped to 48 bits
PixelSample sample_accumulators(int64_t Q, int64_t U, int64_t V, int64_t I, uint32_t ps);

// Texel block of a format: width and height in texels
struct BlockShape {
    int width_log2 = 0;
    int height_log2 = 0;
};
BlockShape block_shape(uint32_t format);

// Wrap or clamp a texel coordinate to a texture size
int64_t wrap_coordinate(int64_t t, int64_t size, bool clamp);

struct TexelAddress {
    uint32_t word = 0;
    int index = 0;
};

// Word address and texel index within the word, after wrapping
TexelAddress texel_address(const Span &span, int64_t tu, int64_t tv);

// 16-bit texel from a texture word, through the palette for formats 2 and 3
uint16_t texel_value(uint32_t format, uint64_t word, int index, const uint16_t *palette, uint32_t bank);

// Line-buffer pixel
struct LinePixel {
    uint32_t color = 0;
    uint32_t i = 0;
    uint32_t toon = 0;
    uint32_t fog = 0;
    uint32_t edge = 0;
    uint32_t cover = 0;
    uint32_t stencil = 0;
    uint32_t depth = 0;
    uint32_t id = 0;
};

const uint64_t STENCIL_BIT = uint64_t(1) << 28;

uint64_t pack_pixel(const LinePixel &pixel);
LinePixel unpack_pixel(uint64_t bits);

// Direct-mapped L1 of 1,024 words, tag on word address bits 18:10
class TexelCache {
public:
    TexelCache() { invalidate(); }
    void invalidate();
    bool lookup(uint32_t word);

    uint64_t fragments = 0;
    uint64_t words = 0;

    // When set, every looked-up word address gets its flag set
    std::vector<uint8_t> *touched = nullptr;

private:
    int32_t tag_[CACHE_LINES];
};

// One fragment: texel, alpha test, depth test and line-buffer write
// at x. Returns true when the fragment passed both tests, which for a
// shadow span sets only the stencil bit of the stored pixel.
bool shade_fragment(const Span &span, const PixelSample &sample, uint32_t x, const uint64_t *texture,
                    const uint16_t *palette, TexelCache *cache, uint64_t *line);

// Every pixel of a span into the 800-pixel line buffer of its line
void render_span(const Span &span, const uint64_t *texture, const uint16_t *palette, TexelCache *cache,
                 uint64_t *line);

} // namespace pilcomayo
