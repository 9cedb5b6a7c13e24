// Host script and whole-engine run
#pragma once

#include <cstdint>
#include <fstream>
#include <iosfwd>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "geometry.h"
#include "ledger_revised.h"
#include "pipeline.h"
#include "post.h"
#include "walker.h"

namespace pilcomayo {

struct Options {
    int lines = 480;
    int lines_total = 525;
    std::string out_dir;
    std::string dump_dir;
    bool stats = false;
    LedgerKind ledger = LedgerKind::release;
};

enum class CommandKind {
    reg_write,
    reg_read,
    reg_read_replay,
    force_reg_read,
    list_start,
    list_data,
    list_end,
    tex_data,
    sync,
    wait_complete,
    silent,
    force_list_data,
    cut_transfer,
    stall_sclk,
    reset_pin,
    reset_domain,
    frames,
    pause,
};

struct Command {
    CommandKind kind = CommandKind::sync;
    std::vector<uint64_t> args;
    int line = 0;
};

// Parse a host script. Returns false with a message naming the line.
bool parse_script(std::istream &in, std::vector<Command> &commands, std::string &error);

// A script whose outcome the model cannot decide; the message names the line
class ScriptError : public std::runtime_error {
public:
    explicit ScriptError(const std::string &message) : std::runtime_error(message) {}
};

enum class BackState { idle = 0, building = 1, bad = 2, draining = 3, complete = 4 };

// ERROR register bits
enum ErrorBit {
    ERROR_LIST_OVERRUN = 1 << 0,
    ERROR_TEXTURE_OVERRUN = 1 << 1,
    ERROR_PARSE = 1 << 2,
    ERROR_WATCHDOG = 1 << 3,
    ERROR_RANGE = 1 << 4,
    ERROR_TIME = 1 << 5,
    ERROR_MEMORY_RESET = 1 << 6,
    ERROR_START_REFUSED = 1 << 7,
    ERROR_LOG_REFUSED = 1 << 8,
};

// A register read as the host sees it; known is false where the value
// depends on timing
struct RegisterValue {
    uint32_t value = 0;
    bool known = true;
};

// Walker and ledger results of one render frame
struct FrameResult {
    uint64_t spans = 0;
    uint64_t kept = 0;
    bool range_overflow = false;
    int range_line = 0;
    bool time_overflow = false;
    int time_line = 0;
    int max_active = 0;
};

// Walk one render frame of a list through the active list and the
// ledger. spans_out, when given, receives the kept spans of every pair.
FrameResult walk_frame(const ListHalf *list, int lines, std::vector<std::vector<Span>> *spans_out = nullptr,
                       std::vector<LedgerPair> *pairs_out = nullptr,
                       std::vector<std::vector<LedgerSpan>> *detail_out = nullptr,
                       std::vector<std::vector<Span>> *charged_out = nullptr,
                       LedgerKind ledger = LedgerKind::release, int lines_total = 525);

// Rendered frame: line-buffer pixels before post-processing and RGB
struct FrameImage {
    std::vector<uint64_t> line_buffer;
    std::vector<uint32_t> rgb;
    uint64_t fragments[4] = {0, 0, 0, 0};
    uint64_t words[4] = {0, 0, 0, 0};
};

// Render the kept spans of a frame (from walk_frame) and post-process it.
// touched, when given, flags every texture word the frame reads.
void render_frame(const std::vector<std::vector<Span>> &spans, const RenderState &state,
                  const uint64_t *texture, int lines, FrameImage &image,
                  std::vector<uint8_t> *touched = nullptr);

class Engine {
public:
    explicit Engine(const Options &options);
    ~Engine();

    // Run a whole script; false on an output error. Throws ScriptError
    // when the outcome of a command cannot be decided.
    bool run(const std::vector<Command> &commands);

    // Host-side access, usable without a script
    void execute(const Command &command);
    RegisterValue read_register(uint32_t address) const;
    void write_register(uint32_t address, uint32_t data);

    // Apply a host write that lands in the clk_ctl cycle of a render frame
    // start. Its W1C clears go first, so a bit that the frame start or its
    // report sets stays set.
    void write_register_at_frame_start(uint32_t address, uint32_t data);

    BackState back_state() const { return back_state_; }
    const ListHalf *front_list() const { return front_.get(); }
    const RenderState &displayed() const { return displayed_; }
    const std::vector<uint64_t> &texture() const { return texture_; }
    std::string summary() const;
    const std::vector<std::string> &warnings() const { return warnings_; }

private:
    struct Job;

    void frame_start();
    void capture_job(Job &job);
    void apply_results(const Job &job);
    void transfer_end()
    {
        watchdog_count_ = 0;
        watchdog_lost_line_ = 0;
    }

    void list_start();
    void list_burst(const std::vector<uint64_t> &words, size_t first);
    void list_end();
    void texture_burst(uint32_t address, const std::vector<uint64_t> &words, size_t first);
    void cut_transfer(uint64_t nibbles);
    void domain_reset(uint32_t bits);
    void pin_reset();
    void watchdog_fire();
    bool stall_burst();
    bool pass_silence(const char *command, uint64_t us, int line);
    void list_turns_bad();
    void list_complete();
    void flush_list_dump(const ListHalf &half);
    void mark_current_undefined();
    void warn(const std::string &text);

    Options options_;
    int command_line_ = 0;

    // Script position: lead is the 32 lines between a render frame start
    // and line 0 of its panel frame, tail is after the visible lines of the
    // last captured frame, inside is anywhere in a frame after a stall
    enum class Position { lead, tail, inside };
    int64_t next_frame_ = 0;
    Position position_ = Position::lead;
    bool traffic_since_frame_start_ = false;
    bool host_unsettled_ = false;
    std::unique_ptr<Job> job_;

    // Host registers
    uint32_t error_ = 0;
    uint32_t error_unknown_ = 0;
    uint32_t range_line_ = 0;
    bool range_line_known_ = true;
    uint32_t time_line_ = 0;
    bool time_line_known_ = true;
    uint32_t irq_status_ = 0;
    uint32_t irq_enable_ = 1;
    uint32_t frames_ = 0;
    uint32_t swaps_ = 0;
    uint32_t watchdog_ = 8;
    uint32_t watchdog_count_ = 0;

    // SCLK stall armed for the next burst, and what a stall left unknown
    bool stall_armed_ = false;
    uint64_t stall_us_ = 0;
    int stall_line_ = 0;
    bool frames_known_ = true;
    int numbering_lost_line_ = 0;
    int watchdog_lost_line_ = 0;

    // Lists
    BackState back_state_ = BackState::idle;
    bool refused_ = false;
    int list_number_ = 0;
    ListBuilder builder_;
    std::shared_ptr<const ListHalf> front_;
    std::shared_ptr<const ListHalf> waiting_;
    std::shared_ptr<const std::vector<bool>> front_live_;
    std::shared_ptr<const std::vector<bool>> waiting_live_;

    // Render state and its pending-write log
    RenderState displayed_;
    std::vector<std::pair<uint32_t, uint32_t>> log_;

    // Render state before the last swap and that swap's log, which a read
    // during the shadow replay can return
    RenderState before_swap_;
    std::vector<std::pair<uint32_t, uint32_t>> swap_log_;

    // A SOFT_RESET write of clk_ctl that the host has not waited out
    bool ctl_reset_unseen_ = false;

    // A list that the last command completed at LIST_END, and one that a
    // pause straight after it holds draining
    bool list_ended_ = false;
    bool drain_held_ = false;

    std::vector<uint64_t> texture_;
    bool undefined_until_swap_ = false;

    // Outputs
    std::ofstream reads_;
    std::ofstream frames_file_;
    std::ofstream ledger_;
    std::ofstream cache_;
    std::ofstream load_;
    std::ofstream host_errors_;
    std::ofstream dump_vertices_;
    std::ofstream dump_records_;
    std::ofstream dump_spans_;
    std::ofstream dump_lines_;
    std::ofstream dump_texture_;
    std::ofstream dump_state_;
    bool output_error_ = false;

    // Totals for the summary
    int captures_ = 0;
    int exact_frames_ = 0;
    int undefined_frames_ = 0;
    int model_swaps_ = 0;
    int range_frames_ = 0;
    int time_frames_ = 0;
    int host_error_count_ = 0;
    uint64_t total_fragments_ = 0;
    uint64_t total_words_ = 0;
    uint64_t total_spans_ = 0;
    uint64_t total_dropped_ = 0;
    int max_active_ = 0;
    bool slack_seen_ = false;
    int64_t min_slack_ = 0;
    int min_slack_line_ = 0;
    int min_slack_frame_ = 0;
    std::vector<std::string> warnings_;
    std::vector<std::string> capture_map_;
};

// Whole run from a script file; returns the process exit code
int run_model(const Options &options, const std::string &script_path);

} // namespace pilcomayo
