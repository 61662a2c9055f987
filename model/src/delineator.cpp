// Frame delineators

#include "ttc/delineator.hpp"

#include "ttc/downlink.hpp"

namespace ttc {

const char* to_string(SyncState state)
{
    switch (state) {
    case SyncState::Hunt: return "HUNT";
    case SyncState::Presync: return "PRESYNC";
    case SyncState::Sync: return "SYNC";
    }
    return "?";
}

void SyncMachine::reset()
{
    state_ = SyncState::Hunt;
    offset_ = 0;
    skip_ = 0;
    good_run_ = 0;
    bad_run_ = 0;
    last_bad_ = false;
    ignore_ = 0;
    counters_ = {};
}

void SyncMachine::enter_presync(int offset)
{
    state_ = SyncState::Presync;
    offset_ = ((offset % 12) + 12) % 12;
    skip_ = 0;
    good_run_ = 0;
    bad_run_ = 0;
    last_bad_ = false;
    ignore_ = 0;
}

void SyncMachine::slip()
{
    state_ = SyncState::Hunt;
    offset_ = (offset_ + 1) % 12;
    skip_ = 1;
    ++counters_.slips;
}

void SyncMachine::judge(FrameReport& report, bool clean, bool uncorrectable)
{
    ++counters_.frames;
    report.state = state_;
    report.offset = offset_;
    report.delivered = false;

    switch (state_) {
    case SyncState::Hunt:
        if (clean) {
            state_ = SyncState::Presync;
            good_run_ = 1;
            if (good_run_ >= rules_.presync_frames)
                state_ = SyncState::Sync;
        } else {
            slip();
        }
        break;

    case SyncState::Presync:
        if (clean) {
            if (++good_run_ >= rules_.presync_frames)
                state_ = SyncState::Sync;
        } else {
            slip();
        }
        break;

    case SyncState::Sync:
        if (ignore_ > 0) {
            --ignore_;
            ++counters_.ignored;
            report.ignored = true;
            last_bad_ = uncorrectable;
            break;
        }
        if (uncorrectable) {
            ++counters_.uncorrectable;
            last_bad_ = true;
            if (++bad_run_ >= rules_.loss_frames) {
                state_ = SyncState::Hunt;
                ++counters_.sync_losses;
            }
            break;
        }
        bad_run_ = 0;
        if (last_bad_) {
            report.status = FrameStatus::Suspect;
            ++counters_.suspect;
        } else {
            if (report.status == FrameStatus::Corrected)
                ++counters_.corrected;
            report.delivered = true;
        }
        last_bad_ = false;
        break;
    }

    if (state_ != SyncState::Sync) {
        bad_run_ = 0;
        last_bad_ = false;
        ignore_ = 0;
    }
    report.next_state = state_;
}

Delineator12::Delineator12(DelineatorRules rules) : machine_(rules) {}

void Delineator12::reset()
{
    machine_.reset();
    position_ = 0;
    skip_ = 0;
    bits_ = 0;
    shift_ = 0;
    descrambler_.reset();
}

void Delineator12::enter_presync(int offset)
{
    machine_.enter_presync(offset);
    skip_ = ((machine_.offset() - position_) % 12 + 12) % 12;
    bits_ = 0;
    shift_ = 0;
}

std::optional<FrameReport> Delineator12::push_bit(int bit)
{
    position_ = (position_ + 1) % 12;
    if (skip_ > 0) {
        --skip_;
        return std::nullopt;
    }

    shift_ = static_cast<uint16_t>(((shift_ << 1) | (bit & 1)) & 0xfff);
    if (++bits_ < 12)
        return std::nullopt;
    bits_ = 0;

    FrameReport report;
    Decoded12 decoded = decode_frame12(shift_);
    report.frame = shift_;
    report.check = decoded.syndrome;
    report.status = decoded.status;
    report.scrambled = decoded.scrambled;
    report.payload = descrambler_.byte(decoded.scrambled);
    machine_.judge(report, decoded.syndrome == 0, decoded.status == FrameStatus::Uncorrectable);
    skip_ = machine_.take_skip();
    return report;
}

DownlinkDelineator::DownlinkDelineator(DelineatorRules rules) : machine_(rules) {}

void DownlinkDelineator::reset()
{
    machine_.reset();
    skip_ = 0;
    pairs_ = 0;
    shift_ = 0;
    descrambler_.reset();
}

std::optional<FrameReport> DownlinkDelineator::push_pair(int lane0_bit, int lane1_bit)
{
    if (skip_ > 0) {
        --skip_;
        return std::nullopt;
    }

    shift_ = ((shift_ << 2) | static_cast<uint32_t>((lane0_bit & 1) << 1) | static_cast<uint32_t>(lane1_bit & 1)) &
             0xffffff;
    if (++pairs_ < 12)
        return std::nullopt;
    pairs_ = 0;

    FrameReport report;
    report.frame = shift_;
    report.check = downlink_crc_result(shift_);
    report.status = report.check == 0 ? FrameStatus::Good : FrameStatus::Uncorrectable;
    report.scrambled = shift_ >> 4;
    report.payload = descrambler_.word20(report.scrambled);
    machine_.judge(report, report.check == 0, report.check != 0);
    skip_ = machine_.take_skip();
    return report;
}

}  // namespace ttc
