// List parser, geometry and list writer
#pragma once

#include <cstdint>
#include <vector>

#include "bits.h"

namespace pilcomayo {

const int MAX_VERTICES = 6144;
const int MAX_TRIANGLES = 2048;
const int MAX_RECORDS = 4096;
const int ZNEAR = 64;
const int VERTEX_BITS = 144;
const int RECORD_BITS = 864;
const uint32_t RECORD_END = 0x1FFF;

// List record opcodes
enum Opcode {
    OP_VIEW = 0x01,
    OP_MATRIX = 0x02,
    OP_LIGHT = 0x03,
    OP_VERTEX = 0x04,
    OP_TEXTURE = 0x05,
    OP_MATERIAL = 0x06,
    OP_TRIANGLE = 0x07,
};

// Words of a record, 0 for an unknown opcode
int record_words(uint32_t opcode);

struct TextureState {
    uint32_t format = 0;
    uint32_t clamp_u = 0;
    uint32_t clamp_v = 0;
    uint32_t width_code = 0;
    uint32_t height_code = 0;
    uint32_t palette_bank = 0;
    uint32_t alpha_test = 0;
    uint32_t base = 0;
};

struct MaterialState {
    uint32_t toon = 0;
    uint32_t fog = 0;
    uint32_t edge_index = 0;
    uint32_t cull_back = 0;
    uint32_t cull_front = 0;
    uint32_t polygon_id = 0;
    uint32_t shadow = 0;
};

// State set by VIEW, MATRIX, LIGHT, TEXTURE and MATERIAL
struct ListState {
    uint32_t focal = 400;
    int32_t m[3][3] = {{4096, 0, 0}, {0, 4096, 0}, {0, 0, 4096}};
    int32_t t[3] = {0, 0, 0};
    uint32_t ambient = 255;
    uint32_t diffuse = 0;
    int32_t light[3] = {0, 0, 0};
    TextureState texture;
    MaterialState material;
};

// Apply one VIEW, MATRIX, LIGHT, TEXTURE or MATERIAL record
void apply_state_record(ListState &state, const uint32_t *words);

// View-space vertex as stored in the list SRAM
struct ViewVertex {
    int32_t xv = 0;
    int32_t yv = 0;
    int32_t zv = 0;
    int32_t u = 0;
    int32_t v = 0;
    int32_t i = 0;
};

// Transform and light one VERTEX record (4 words)
ViewVertex transform_vertex(const ListState &state, const uint32_t *words);
ViewVertex transform_vertex(const ListState &state, int32_t x, int32_t y, int32_t z,
                            int32_t nx, int32_t ny, int32_t nz, int32_t u, int32_t v);

BitVector pack_vertex(const ViewVertex &vertex);
ViewVertex unpack_vertex(const BitVector &bits);

// Clip against z = ZNEAR. Returns the vertex count of the polygon in out
// (0 when every vertex is outside, else 3 or 4).
int clip_triangle(const ViewVertex in[3], ViewVertex out[4]);

struct ScreenVertex {
    int32_t sx = 0;
    int32_t sy = 0;
    uint32_t q = 0;
    int32_t u = 0;
    int32_t v = 0;
    int32_t i = 0;
};

ScreenVertex project_vertex(const ViewVertex &vertex, uint32_t focal);

struct Record {
    uint32_t next = RECORD_END;
    uint32_t id = 0;
    uint32_t toon = 0;
    uint32_t fog = 0;
    uint32_t edge_index = 0;
    uint32_t alpha_test = 0;
    uint32_t format = 0;
    uint32_t clamp_u = 0;
    uint32_t clamp_v = 0;
    uint32_t width_code = 0;
    uint32_t height_code = 0;
    uint32_t palette_bank = 0;
    uint32_t base = 0;
    uint32_t ps = 0;
    int32_t y_start = 0;
    int32_t y_mid = 0;
    int32_t y_end = 0;
    uint32_t long_left = 0;
    int32_t xA = 0;
    int32_t yA = 0;
    int64_t x_long = 0;
    int64_t step_long = 0;
    int64_t x_ab = 0;
    int64_t step_ab = 0;
    int64_t x_bc = 0;
    int64_t step_bc = 0;
    uint32_t Q_A = 0;
    int64_t dQdx = 0, dQdy = 0;
    int32_t U_A = 0;
    int64_t dUdx = 0, dUdy = 0;
    int32_t V_A = 0;
    int64_t dVdx = 0, dVdy = 0;
    uint32_t I_A = 0;
    int64_t dIdx = 0, dIdy = 0;
    uint32_t shadow = 0;
};

BitVector pack_record(const Record &record);
Record unpack_record(const BitVector &bits);

// Why a triangle was not stored
enum class SetupResult {
    stored,
    zero_area,
    back_face,
    front_face,
    left_of_screen,
    right_of_screen,
    no_line,
};

// Cull and set up one projected triangle in its own vertex order
SetupResult setup_triangle(const ScreenVertex in[3], const TextureState &texture,
                           const MaterialState &material, uint32_t id, int lines,
                           Record &record);

// One half of the list SRAM as the walker sees it
struct ListHalf {
    int number = -1;
    int lines = 0;
    std::vector<ViewVertex> vertices;
    std::vector<Record> records;
    std::vector<int32_t> head;
    std::vector<int32_t> tail;
};

enum class ParseError {
    none,
    unknown_opcode,
    too_many_vertices,
    too_many_triangles,
    missing_vertex,
    cut_record,
};

// Parser, geometry and list writer for one list. feed() takes list words
// in order; the first error stops the list.
class ListBuilder {
public:
    void start(int number, int lines);
    ParseError feed(uint32_t word);
    ParseError finish();

    const ListHalf &half() const { return half_; }
    ListHalf &half() { return half_; }
    uint32_t triangles() const { return triangles_; }

private:
    void run_record();
    void run_triangle();
    void write_record(Record &record);

    ListHalf half_;
    ListState state_;
    uint32_t words_[9] = {};
    int count_ = 0;
    int needed_ = 0;
    uint32_t triangles_ = 0;
    ParseError error_ = ParseError::none;
};

} // namespace pilcomayo
