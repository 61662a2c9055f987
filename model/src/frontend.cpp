// Front-end model

#include "ttc/frontend.hpp"

namespace ttc {

FrontEndModel::FrontEndModel(FrontEndConfig config) : config_(config)
{
    check_orbit_length(config_.orbit_length);
}

void FrontEndModel::reset(bool link_too)
{
    if (link_too) {
        delineator_.reset();
        return_stream_.reset();
    }
    channel_.reset();
    sender_.reset();
    bunch_ = -1;
    orbit_.reset();
    open_hbf_.reset();
    pending_acks_.clear();
    strobes_due_ = 0;
    since_track_ = 0;
    first_track_ = true;
    track_frame_ = -1;
    after_reset_ = 0;
    last_sequence_.reset();
    synchronized_ = false;
    delayed_replies_.clear();
    buffer_changed_ = false;
    buffer_countdown_ = 0;
}

void FrontEndModel::set_buffer_level(uint8_t level, uint8_t flags)
{
    if (level != buffer_level_ || flags != buffer_flags_)
        buffer_changed_ = true;
    buffer_level_ = level;
    buffer_flags_ = flags & 0xf;
}

uint32_t FrontEndModel::read_register(uint16_t address) const
{
    auto it = registers_.find(address);
    return it == registers_.end() ? 0 : it->second;
}

std::optional<FrontEndFrame> FrontEndModel::push_downlink_bit(int bit)
{
    auto report = delineator_.push_bit(bit);
    if (!report)
        return std::nullopt;

    FrontEndFrame frame;
    frame.report = *report;
    take_frame(frame);
    return frame;
}

void FrontEndModel::take_frame(FrontEndFrame& frame)
{
    ++counters_.frames;
    FrontEndPayload payload = unpack_front_end_payload(static_cast<uint8_t>(frame.report.payload));
    frame.usable = frame.report.delivered;
    frame.bc0 = frame.usable && payload.bc0;
    frame.trigger_index = frame.usable ? payload.trigger_index : 0;
    frame.symbol = payload.symbol;

    // Count bunches, restart on BC0
    bool counted_zero = false;
    if (bunch_ >= 0) {
        bunch_ = (bunch_ + 1) % config_.orbit_length;
        counted_zero = bunch_ == 0;
    }
    if (frame.bc0) {
        ++counters_.bc0;
        if (bunch_ > 0)
            ++counters_.bc0_misplaced;
        if (bunch_ != 0 && orbit_)
            ++*orbit_;
        bunch_ = 0;
    }
    if (counted_zero && orbit_)
        ++*orbit_;
    if (frame.trigger_index != 0)
        ++counters_.triggers;

    auto message = channel_.push(bunch_, frame.symbol, frame.usable);
    if (message)
        take_message(*message);

    frame.bunch = bunch_;
    frame.orbit = orbit_;
}

void FrontEndModel::take_message(const FrontEndMessage& message)
{
    if (message.type == FrontEndMessageType::Timing) {
        ++counters_.timing_messages;
        timing_messages_.push_back(message);
        orbit_ = message.orbit;
        track_interval_ = message.track_interval;
        if (message.flags & kFlagHbfStart) {
            if (open_hbf_ && config_.acknowledge)
                pending_acks_.emplace_back(config_.ack_delay_bx, *open_hbf_);
            open_hbf_ = message.orbit;
        }
        return;
    }

    // A request lost on the link never reaches the front-end
    bool lost = drop_requests_ > 0;
    if (on_request) on_request(message, lost);
    if (lost) {
        --drop_requests_;
        return;
    }
    requests_.push_back(message);

    ReturnMessage reply;
    reply.type = ReturnMessageType::ScReply;
    reply.sequence = message.sequence;

    // SYNC forgets the kept reply
    if (message.operation == static_cast<uint8_t>(ScOperation::Sync)) {
        synchronized_ = true;
        last_sequence_.reset();
        send_reply(reply);
        return;
    }
    if (config_.require_sync && !synchronized_) {
        reply.status = 1;
        send_reply(reply);
        return;
    }
    if (last_sequence_ && *last_sequence_ == message.sequence) {
        ++counters_.sc_duplicates;
        send_reply(last_reply_);
        return;
    }

    if (message.operation == static_cast<uint8_t>(ScOperation::Read)) {
        reply.data = read_register(message.address);
    } else if (message.operation == static_cast<uint8_t>(ScOperation::Write)) {
        registers_[message.address] = message.data;
        reply.data = message.data;
    } else {
        reply.status = 2;
        send_reply(reply);
        return;
    }
    ++counters_.sc_executed;
    if (on_execute) on_execute(message.operation, message.address, message.data, reply.data);
    last_sequence_ = message.sequence;
    last_reply_ = reply;
    send_reply(reply);
}

void FrontEndModel::send_reply(const ReturnMessage& reply)
{
    delayed_replies_.emplace_back(reply_delay_, reply);
}

ReturnFrameSent FrontEndModel::send_return_frame()
{
    // Acknowledge delivered heartbeat frames
    for (auto& pending : pending_acks_)
        --pending.first;
    while (!pending_acks_.empty() && pending_acks_.front().first < 0) {
        ReturnMessage ack;
        ack.type = ReturnMessageType::Ack;
        ack.orbit = pending_acks_.front().second;
        sender_.queue(ack);
        acknowledged_.push_back(ack.orbit);
        ++counters_.acks;
        ++strobes_due_;
        pending_acks_.pop_front();
    }

    // Release the slow-control replies that are due
    for (auto& delayed : delayed_replies_)
        --delayed.first;
    while (!hold_replies_ && !delayed_replies_.empty() && delayed_replies_.front().first < 0) {
        if (drop_replies_ > 0)
            --drop_replies_;
        else
            sender_.queue(delayed_replies_.front().second);
        delayed_replies_.pop_front();
    }

    // Report the buffer level
    bool send_buffer = buffer_changed_;
    if (config_.buffer_period_bx > 0 && ++buffer_countdown_ >= config_.buffer_period_bx) {
        buffer_countdown_ = 0;
        send_buffer = true;
    }
    if (send_buffer) {
        ReturnMessage buffer;
        buffer.type = ReturnMessageType::Buffer;
        buffer.buffer_level = buffer_level_;
        buffer.flags = buffer_flags_;
        sender_.queue(buffer);
        ++counters_.buffer_records;
        buffer_changed_ = false;
    }

    // Start a TRACK once due, where a message could start
    bool resetting = after_reset_ < kTrackGap;
    int interval = track_interval_frames(track_interval_);
    bool due = first_track_ || since_track_ >= interval;
    if (!resetting && track_frame_ < 0 && due && sender_.between_messages()) {
        track_frame_ = 0;
        since_track_ = 0;
        first_track_ = false;
        ++counters_.tracks;
    }

    // Send the idle run after a reset, the TRACK, its gap with busy held, or the channel
    ReturnFrameSent sent;
    bool busy = busy_;
    uint8_t symbol = 0;
    if (resetting) {
        sent.after_reset = ++after_reset_;
        busy = true;
    } else if (track_frame_ < 0) {
        int room = first_track_ ? 0 : interval - since_track_;
        static const int buffer_frames =
            static_cast<int>(encode_return_message(ReturnMessage{ReturnMessageType::Buffer}).size()) + 1;
        if (buffer_flood_ && sender_.idle() && room >= buffer_frames) {
            ReturnMessage buffer;
            buffer.type = ReturnMessageType::Buffer;
            buffer.buffer_level = buffer_level_;
            buffer.flags = buffer_flags_;
            sender_.queue(buffer);
            ++counters_.buffer_records;
        }
        symbol = sender_.next_symbol(room);
        counters_.holds += sender_.held();
        if (sender_.ended() == ReturnMessageType::Buffer)
            ++counters_.buffers_sent;
    } else if (track_frame_ < 2) {
        static const std::vector<uint8_t> track = encode_return_message(ReturnMessage{ReturnMessageType::Track});
        symbol = track[static_cast<std::size_t>(track_frame_)];
        sent.track_type = track_frame_ == 0;
        sent.track_crc = track_frame_ == 1;
        gap_busy_ = busy_;
    } else {
        sent.gap = track_frame_ - 1;
        busy = gap_busy_;
    }
    if (track_frame_ >= 0 && ++track_frame_ == 2 + kTrackGap)
        track_frame_ = -1;
    ++since_track_;

    // Hold strobes out of the gap and the idle run
    bool strobe = sent.gap == 0 && sent.after_reset == 0 && strobes_due_ > 0;
    if (strobe)
        --strobes_due_;

    sent.payload = pack_return_payload(busy, strobe, symbol);
    sent.frame = return_stream_.encode(sent.payload);
    return sent;
}

}  // namespace ttc
