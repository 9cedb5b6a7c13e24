// Render state and post-processing
#pragma once

#include <cstdint>

namespace pilcomayo {

const int RENDER_STATE_SIZE = 0x1F0;

// Displayed render state, addressed as register address minus 0x0010
struct RenderState {
    uint32_t bg_color = 0;
    uint32_t fog_color = 0;
    uint32_t fog_control = 0;
    uint32_t fog_start = 0;
    uint32_t edge_control = 0;
    uint32_t shadow_level = 0x101010;
    uint32_t edge_color[4] = {0, 0, 0, 0};
    uint32_t toon[32] = {};
    uint32_t fog_table[32] = {};
    uint16_t palette[256] = {};

    static bool valid(uint32_t address);
    void write(uint32_t address, uint32_t data);
    uint32_t read(uint32_t address) const;
};

// Post-process one line of 800 line-buffer pixels into 24-bit RGB.
// below is the next line, or null on the last line.
void post_line(const RenderState &state, const uint64_t *line, const uint64_t *below, uint32_t *rgb);

} // namespace pilcomayo
